Tile model against flat timing
==============================

gme_top holds eight instances of the hardened tile gme_tile.  The top's flow
and its sign-off time each instance by the tile's Liberty view of the corner.
Flat timing reads the tile's final netlist and extracted parasitics under
every instance instead.  The specification (section Timing budgets, Tile
model) requires top timing on the views to agree with flat timing within
10 ps on every tile-boundary path.  ``make hierarchy``, which ``make signoff``
runs on the final databases of both levels, measures that agreement and
writes ``build/own/hierarchy/hierarchy.rpt``.

Tile views
----------

Sessions and constraints
^^^^^^^^^^^^^^^^^^^^^^^^

The tile has a view at each of the corners SS, TT and FF.  The top times
setup on the SS view and hold on the FF view, and sign-off also reads the TT
view.  Each corner's view is merged from 24 scalar views.  Every scalar view
is written by ``flow/gme_tile/timing_model.tcl`` in an OpenROAD session of its
own, on one thread and with only that corner's libraries loaded, from the
final tile database and the tile's extracted SPEF of the corner.  ``make
tile-views`` builds them, and the 72 sessions may run side by side.  Three at
a time, they took 14 minutes on the final tile of a working build of release
1.2.

The session reads a copy of the tile's flow constraints from which every
``set_driving_cell`` and ``set_input_delay`` line is removed.
``write_timing_model`` counts a port's driving cell into every arc from that
port.  The flow's BUFx4 on core_clk would add its delay, about 30 ps, to every
check and clock-to-output arc of the view, where the top's own tree already
drives the pin.  The other inputs take set transitions in place of their
drivers as well.  The input delays are removed because the
checks are measured later from inputs launched at the clock edge, and OpenSTA
cannot replace an input delay that has a reference pin.  The copy keeps the
clock and its uncertainty, the 5% derates on cells and nets, the output load
of 4 fF and the output delays.  It leaves scan_en and test_mode free, so the
view holds the arcs of both modes.  The clock tree is marked as built, so the
clock is propagated.

Each scalar view is written at one transition on core_clk and one on every
other input.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Pin
     - Transitions
     - Axis of the merged view
   * - core_clk
     - 10, 20, 50 and 100 ps
     - Related pin transition of every check, input transition of every
       clock-to-output arc and of the clock tree paths
   * - Every other input
     - 5, 20, 40, 80, 160 and 320 ps
     - Constrained pin transition of every check
   * - Every output
     - 1.44 to 92.16 fF, as ``write_timing_model`` writes them
     - Load of every clock-to-output arc

Checks
^^^^^^

``write_timing_model`` times the setup and hold checks without derates, and
the top applies no derate to a check.  The script therefore measures every
check again.  It sets an input delay of 0 on every input and no clock
uncertainty, and for every input with a load inside the tile it takes the
setup and hold check from the required times at the pin, once with the
derates and once without them.  The value without derates must equal the
view's own within 0.01 ps, which ties each measurement to its arc, and the
value with derates then replaces it.  The checks thus carry the tile's own 5%
OCV on its clock tree and input paths.  An input without a load inside the
tile (test_mode) has no check.  Every scalar view of run M2 holds 1,120
checks.

Clock-to-output arcs
^^^^^^^^^^^^^^^^^^^^

The arcs carry no derate, and the top derates them as it derates its own
cells.  ``write_timing_model`` takes them from the late paths, so they read
slower than the tile's own timing gives, and at FF they would also time hold
with the late arrival.  The script measures the arrival at every output
without derates at the constraints' load of 4 fF, the early arrival for the
FF view and the late arrival for the SS and TT views.  Each table is then
moved by the difference between that arrival and its own value at 4 fF.  In
run M2 each scalar view had 138 tables moved, by at most 11.06 ps (SS),
7.23 ps (TT) and 16.07 ps (FF).

Merge
^^^^^

``flow/gme_tile/merge_views.py`` merges the 24 scalar views of a corner into
``gme_tile_CORNER.lib``.  Each check becomes a table over the clock pin's
transition and the constrained pin's transition.  Each clock-to-output arc
becomes a table over the clock pin's transition and the output load, and each
clock tree path of core_clk a table over the clock pin's transition.  The
merge stops when two views differ in anything but these values, or when two
views with the same clock transition differ in anything but their checks.

The points must span the transitions that the top gives the tile pins.  In
run M2 the buffer below each tile pin drives it with 19.5 to 20.4 ps at SS
and 11.8 to 12.6 ps at FF, so the clock axis starts at 10 ps and both lie
inside it.  Views whose axis started at 20 ps were extrapolated about 8 ps
at FF.  On the routed tile of a working build of release 1.2, a clock pin at
12 ps reads the FF view's checks and clock-to-output arcs 0.31 to 0.60 ps
apart between the two axes (hold checks and arcs lower, setup checks
higher).

Flat analysis
-------------

``make hierarchy`` first extracts the top in an OpenROAD session on its final
database, with the platform's extraction rules, and writes the top's SPEF and
netlist in the same session.  The platform has one set of rules, so one SPEF
serves both corners.  Nets named after an instance are renamed first, because
the SPEF reader would take their inner nodes for pins of that instance.  The
top is then timed in four OpenSTA sessions, one after another: flat and model
view at SS, and flat and model view at FF.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Input
     - Flat view
     - Model view
   * - Libraries
     - ASAP7 cells of the corner in R, L and SL, and fakeram_256x64
     - The same
   * - Top
     - Netlist and SPEF from the top's final database
     - The same
   * - Tiles
     - The tile's final netlist under all eight instances, and the tile's
       SPEF of the corner read for each instance
     - The tile's merged view of the corner
   * - Constraints
     - The top's flow SDC, read as after the clock tree, with every clock
       propagated
     - The same

A session stops when an input is missing, when the top does not hold eight
linked tile instances, or when a driver with loads has no parasitics.  Setup
is judged at SS and hold at FF.

For every tile pin except core_clk and the supply pins, each session takes
the worst slack of any path through the pin, path by path, on the Liberty pin
in the model view or on the hierarchical pin in the flat view.  The slack that
the timing graph keeps at a pin is not used.  It carries the clock
reconvergence credit of the worst path to the endpoint beyond, which in a
flat tile can start at a register of the same tile and then lends its credit
to every path from the top.  Each session writes a table with one line for
each pin::

    pin {TILE} NAME DIRECTION SETUP_SLACK HOLD_SLACK REACHED CONSTANT

The slack of the judged side comes from the path search and the other from
the timing graph.  REACHED counts the leaf pins beyond the tile pin, and
CONSTANT is the logic value that the constants give the pin, or X.

The gap of a pin is its model slack less its flat slack, so a positive gap is
a view that reads kinder than flat timing.  A pin agrees when its gap is
within 10 ps either way.  Two kinds of pin are not compared: a pin held
constant in both views, and a pin with nothing beyond it in the flat view.
Any other pin without a slack in one of the views fails the comparison.

The same flat session at FF also checks every chain hop, the top net from one
tile's chain_out bit to the next tile's chain_in bit.  Every hop must be
found (455 in all, 7 hops of 65 bits), and its flat hold slack at FF, which is
the chain_in pin's, must not be negative.  In each tile the clock arrivals of
the registers behind chain_in and ahead of chain_out must lie within 20 ps
of each other at FF.

The report gives the paths compared, worst gap, mean gap and pins over
10 ps at each corner, the 20 pins with the largest gap, the gap on paths into
and out of the tiles, the same figures for each pin group (a bus or a single
pin of the tile), every chain hop and every tile's chain register arrivals.
Both views name the register that their port budgets count from, and the
comparison fails when the registers differ.  Its last line is ``HIERARCHY PASS`` or ``HIERARCHY FAIL``.

Results of the closing run M4
-----------------------------

The table below is the section "gap by pin group" of
``build/own/hierarchy/hierarchy.rpt``, written by ``make hierarchy`` in run M4
(``make signoff`` from a clean clone of commit 1e2e091), whose per-pin tables were then compared again by the compare step of the
commit that added that section (the per-pin timing and the verdict are those
of run M4).
A group is a bus or a single pin of the tile, over all eight instances.  The
comparison ended in ``HIERARCHY PASS`` after 79 minutes.

.. list-table:: Gap by pin group, run M4, commit 1e2e091 (model less flat slack, ps)
   :header-rows: 1
   :widths: 22 8 10 10 8 8 10 10 8

   * - Pin group
     - SS paths
     - SS worst gap
     - SS mean gap
     - SS over 10 ps
     - FF paths
     - FF worst gap
     - FF mean gap
     - FF over 10 ps
   * - chain_in_data
     - 384
     - +2.46
     - +0.08
     - 0
     - 384
     - -1.97
     - +0.55
     - 0
   * - chain_in_tag
     - 126
     - +2.51
     - +0.18
     - 0
     - 126
     - -1.86
     - +0.52
     - 0
   * - chain_in_valid
     - 8
     - +2.47
     - +0.34
     - 0
     - 8
     - -1.79
     - +0.41
     - 0
   * - chain_out_data
     - 384
     - -2.94
     - -0.52
     - 0
     - 384
     - +2.72
     - +1.06
     - 0
   * - chain_out_tag
     - 126
     - -2.82
     - -0.37
     - 0
     - 126
     - +2.69
     - +0.99
     - 0
   * - chain_out_valid
     - 8
     - -2.18
     - -0.24
     - 0
     - 8
     - +2.27
     - +0.92
     - 0
   * - feed_bank
     - 8
     - +2.21
     - +1.98
     - 0
     - 8
     - -2.04
     - -1.48
     - 0
   * - feed_data
     - 1,024
     - +2.99
     - +2.38
     - 0
     - 1,024
     - -2.39
     - -1.64
     - 0
   * - feed_gram
     - 8
     - +2.65
     - +2.30
     - 0
     - 8
     - -2.20
     - -1.86
     - 0
   * - feed_mask
     - 64
     - +2.76
     - +2.50
     - 0
     - 64
     - -2.11
     - -1.67
     - 0
   * - feed_valid
     - 8
     - +2.76
     - +2.05
     - 0
     - 8
     - -2.33
     - -1.40
     - 0
   * - rf_addr
     - 32
     - +2.78
     - +2.51
     - 0
     - 32
     - -2.04
     - -1.64
     - 0
   * - rf_bank
     - 8
     - +2.72
     - +2.50
     - 0
     - 8
     - -1.91
     - -1.67
     - 0
   * - rf_wdata
     - 512
     - +2.78
     - +2.51
     - 0
     - 512
     - -2.08
     - -1.71
     - 0
   * - rf_we
     - 8
     - +2.77
     - +2.50
     - 0
     - 8
     - -1.83
     - -1.63
     - 0
   * - rst_n
     - 8
     - +2.69
     - +2.45
     - 0
     - 8
     - -1.87
     - -1.58
     - 0
   * - scan_en
     - 8
     - +3.61
     - +2.47
     - 0
     - 8
     - -1.61
     - -1.30
     - 0
   * - scan_in
     - 32
     - -3.00
     - +0.31
     - 0
     - 32
     - -2.27
     - -0.91
     - 0
   * - scan_out
     - 32
     - -6.06
     - -3.16
     - 0
     - 32
     - +4.47
     - +1.82
     - 0
   * - All tile pins
     - 2,788
     - -6.06
     - +1.37
     - 0
     - 2,788
     - +4.47
     - -0.70
     - 0

Every tile pin agrees with flat timing within 10 ps at both corners, in both
directions and in every group, scan pins included: the worst gap is -6.06 ps
at SS (a scan_out pin, the view more pessimistic) and +4.47 ps at FF (a
scan_out pin, the view kinder).  The functional pins lie within 3.0 ps.  Both
views counted the port budgets from one register at each corner
(re_fifo/entries[3].entry_data[62] at SS, tiles[0].feed_stage/slot_mask[2] at
FF); the views' mean clock arrivals were 419.73 and 418.28 ps (model and flat)
at SS and 256.32 and 259.09 ps at FF.  The top chains no longer re-enter a
tile (commit 934ecd5), so the same-tile scan join of run M2 is gone.

.. list-table::
   :header-rows: 1
   :widths: 50 30 20

   * - Other check
     - Result
     - Limit
   * - Chain hops found, flat hold at FF
     - 455 of 455, worst +82.44 ps
     - 0 ps
   * - Chain register spread in a tile at FF
     - 15.88 ps (SS 16.45 ps)
     - 20 ps

The scan_out pins still read up to 4.47 ps kinder on the FF view, of which
about 1.5 ps lies in the buffer below the tile pin (run Q2) and the rest in
the view's clock-to-output arc; it was not traced further.  The command is
``make hierarchy`` on a finished build (``make signoff`` runs it).

Run M2, before the fixes
------------------------

The sections below are the results of run M2 (``make signoff`` from a clean
checkout of commit 8bd09e6), which missed the 10 ps bound on scan pins, and
the trace of their causes.  The stitching and the port reference that they
led to are in run M4 above.

Results of run M2
^^^^^^^^^^^^^^^^^

The tables come from the per-pin tables of run M2 (``make signoff`` from a
clean checkout of commit 8bd09e6), with the tile and top as signed off.  The
comparison took 41 minutes and ended in ``HIERARCHY FAIL``.  The first table
counts the pins compared in each group.  A pin's worst path may run through
another pin, so the paths of two groups can be the same path.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 10 8 8 10 10 8

   * - Pin group
     - SS paths
     - SS worst gap, ps
     - SS mean gap, ps
     - SS over 10 ps
     - FF paths
     - FF worst gap, ps
     - FF mean gap, ps
     - FF over 10 ps
   * - chain_in_*
     - 518
     - +2.48
     - +0.12
     - 0
     - 518
     - -1.94
     - +0.54
     - 0
   * - chain_out_*
     - 518
     - -3.01
     - -0.47
     - 0
     - 518
     - +2.77
     - +1.04
     - 0
   * - feed_*
     - 1,112
     - +2.86
     - +2.36
     - 0
     - 1,112
     - -2.35
     - -1.57
     - 0
   * - rf_*
     - 560
     - +2.61
     - +2.48
     - 0
     - 560
     - -2.01
     - -1.66
     - 0
   * - rst_n
     - 8
     - +2.49
     - +2.44
     - 0
     - 8
     - -1.84
     - -1.52
     - 0
   * - core_clk
     - 0
     -
     -
     -
     - 0
     -
     -
     -
   * - scan_in[3:0]
     - 32
     - -33.75
     - -8.01
     - 8
     - 32
     - -18.73
     - -5.24
     - 8
   * - scan_out[3:0]
     - 32
     - -33.75
     - -13.95
     - 16
     - 32
     - -18.73
     - +3.11
     - 24
   * - scan_en
     - 8
     - +8.43
     - +7.36
     - 0
     - 8
     - -13.09
     - -12.68
     - 8
   * - test_mode
     - 0
     -
     -
     -
     - 0
     -
     -
     -
   * - All tile pins
     - 2,788
     - -33.75
     - +1.15
     - 24
     - 2,788
     - -18.73
     - -0.73
     - 40

The pins not compared are the same at both corners: core_clk and the supply
pins of every tile, test_mode of every tile (no load inside the tile), tile
0's chain_in_tag[15:14] (held constant) and tile 7's chain_out_tag[15:14]
(not read by the collector).

The scan pins differ by bit.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Tile pin
     - SS gap range, ps
     - SS over 10 ps
     - FF gap range, ps
     - FF over 10 ps
   * - scan_in[0]
     - +2.31 to +2.54
     - 0
     - -2.17 to -1.51
     - 0
   * - scan_out[0], scan_in[1]
     - -3.59 to -2.99
     - 0
     - +0.73 to +1.33
     - 0
   * - scan_out[1]
     - -11.02 to -10.18
     - 8
     - +14.90 to +15.59
     - 8
   * - scan_in[2]
     - +2.40 to +2.56
     - 0
     - -2.26 to -1.59
     - 0
   * - scan_out[2], scan_in[3]
     - -33.75 to -33.23
     - 16
     - -18.73 to -18.33
     - 16
   * - scan_out[3]
     - -8.63 to -8.01
     - 0
     - +14.10 to +14.63
     - 8

.. list-table::
   :header-rows: 1
   :widths: 50 30 20

   * - Other check
     - Result
     - Limit
   * - Chain hops found, flat hold at FF
     - 455 of 455, worst +82.9 ps
     - 0 ps
   * - Chain register spread in a tile at FF
     - 16.18 ps (SS 17.00 ps)
     - 20 ps

Pins over 10 ps in run M2
^^^^^^^^^^^^^^^^^^^^^^^^^

Every functional pin agrees within 3.1 ps at both corners.  The pins over
10 ps are scan pins, and they fall into the two cases below.

Scan chains that re-enter their tile
""""""""""""""""""""""""""""""""""""

In run M2 the top's stitching sends each top chain through two chains of one
tile, on one top net from the tile's scan_out[2h] to its own scan_in[2h+1].
Flat timing credits such a path with the clock path that its launching and
capturing registers share, inside the tile as well as in the top.  A Liberty
view ends every clock path at core_clk and is credited only up to the tile
pin.  On tiles[2] the credit is 58.88 ps flat and 26.97 ps on the view at SS,
and 37.20 ps and 17.37 ps at FF.  The views therefore read scan_out[2] and
scan_in[3] of every tile 33.2 to 33.8 ps more pessimistic than flat timing at
SS and 18.3 to 18.7 ps at FF.

The join from scan_out[0] to scan_in[1] is the same kind of path and stays
within 3.6 ps.  In the M2 tile the last register of chain 0
(full.operands/sample[46]) is clocked through the gated branch of the tile's
tree and the first register of chain 1 (feed_data_q[51]) through the
register branch, so the two share only the clock pin's net.  The last
register of chain 2 and the first of chain 3 (rf_wdata_q[0] and
rf_wdata_q[1]) share the whole clock path down to one leaf buffer.

The stitching was changed so that each top chain runs from tile k's chain
2h to tile (k xor 1)'s chain 2h+1, and no chain re-enters the tile it left
(commit 934ecd5).  Tiles k and k xor 1 share a buffer of the top's tile tree,
so the clock paths of such a hop part in the top, where both views give the
same credit.  Run M4 above is the first comparison with it.

Paths that start or end at top ports
""""""""""""""""""""""""""""""""""""

scan_out[1] and scan_out[3] of every tile drive top ports (scan_out[2k] and
scan_out[2k+1] for tile k) through two buffers, and every tile's scan_en
comes from the top's scan_en port through the scan-enable tree.  These 24
pins are the only tile pins whose worst paths start or end at a top port, at
both corners.

The top's port delays count from the register that ``at_mean_arrival``
finds nearest the mean clock arrival, and each session finds its own.  The
sessions of the comparison run in OpenSTA without a database, so no register
is left out as a macro.  The flat view's mean takes in the top's 7,789
flops, the 6 SRAM clock pins and the 8 x 3,522 tile flops.  The model view's
takes in the same top pins and each tile's clock pin once, at the pin.  The
top's own registers arrive at the same mean in both views, while the tile
flops arrive later, so the flat view's reference register comes later than
the model view's.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure, ps
     - Flat view
     - Model view
     - Flat less model
   * - SS, mean of all clock pins
     - 418.91
     - 413.56
     - 5.35
   * - SS, mean of the top's 7,795 clock pins
     - 413.78
     - 413.78
     - 0
   * - SS, mean of the tile flops
     - 420.33
     -
     -
   * - SS, reference late arrival
     - 452.45
     - 447.22
     - 5.23
   * - FF, mean of all clock pins
     - 263.17
     - 250.71
     - 12.46
   * - FF, mean of the top's 7,795 clock pins
     - 250.83
     - 250.83
     - 0
   * - FF, mean of the tile flops
     - 266.58
     -
     -
   * - FF, reference early arrival
     - 243.34
     - 231.92
     - 11.42

The reference registers are tiles[5]'s regfile/banks[0].words[13].word[57]
(flat) and sample_skid/entries[0].entry_word[36] (model) at SS, and tiles[4]'s
regfile/banks[0].words[11].word[39] (flat) and tiles[6].feed_stage/rf_data[34]
(model) at FF.  Setup at SS counts the port delays from the reference's late
arrival and hold at FF from its early arrival.  The flat view's ports thus
sit 5.23 ps later at SS and 11.42 ps later at FF.  An output port's check
then comes later, which is kinder to setup and harsher to hold, and an input
port launches later, which is the reverse.

The worst paths through the scan pins of tiles[2] split as follows.

.. list-table::
   :header-rows: 1
   :widths: 22 10 14 14 12 14 14

   * - Pin, corner
     - Gap
     - Flat slack
     - Model slack
     - From the reference
     - From the path
     - Gap on all tiles
   * - scan_out[1], SS
     - -10.29
     - 260.25
     - 249.96
     - -5.23
     - -5.06
     - -11.02 to -10.18
   * - scan_out[1], FF
     - +15.59
     - 93.99
     - 109.58
     - +11.42
     - +4.17
     - +14.90 to +15.59
   * - scan_out[3], SS
     - -8.35
     - 250.78
     - 242.43
     - -5.23
     - -3.12
     - -8.63 to -8.01
   * - scan_out[3], FF
     - +14.36
     - 100.18
     - 114.54
     - +11.42
     - +2.94
     - +14.10 to +14.63
   * - scan_en, SS
     - +7.57
     - 178.00
     - 185.57
     - +5.23
     - +2.34
     - +6.13 to +8.43
   * - scan_en, FF
     - -12.86
     - 189.65
     - 176.79
     - -11.42
     - -1.44
     - -13.09 to -12.06

The part from the path on scan_en is that of every other input (feed_* reads
+2.36 ps at SS and -1.57 ps at FF on average).  On tiles[2] the buffer below
the tile pin drives the view's lumped pin capacitance of core_clk (11.84 fF
at SS), where flat timing sees the tile's clock net with its resistance.  In
the view its output switches 2.0 to 2.2 ps later at SS and 1.4 ps later at
FF, which is consistent with the small offsets of the functional inputs.  On
scan_out[1] and scan_out[3] the view's output arrives 2.9 to 5.1 ps later
than the flat path, which is pessimistic at SS and kind at FF.  Of that,
1.4 to 2.0 ps lies in the same buffer and the rest inside the view's
clock-to-output arc, which was not traced further.

The numbers support the reference register as the main cause.  It gives
11.42 ps of the 14.1 to 15.6 ps on scan_out[1] and scan_out[3] at FF and of
the 12.1 to 13.1 ps on scan_en at FF.  At SS it gives 5.23 of the 10.2 to
11.0 ps on scan_out[1], which crosses 10 ps only with the 5 ps of its path.
Without the reference's shift, by subtraction, scan_out[1] and scan_out[3]
would read about -3 to -5 ps at SS and +3 to +4 ps at FF, and scan_en about
-1.5 ps at FF.

The comparison therefore counts both views from one register.  The model
view runs first and writes its reference register and mean arrival into
its table, and the flat view hands them to the top's SDC as
``port_reference``, which sign-off never sets.  The compare step prints the
register of each view and fails when they differ.  Run again this way on
the inputs of run M2 (run Q2), the scan pins read as follows, and 16 pins
stay over 10 ps at each corner, the scan chains that re-enter their tile.

.. list-table::
   :header-rows: 1

   * - Pins
     - Gap at SS setup
     - Gap at FF hold
   * - scan_out[1]
     - -5.78 to -4.94
     - +3.48 to +4.17
   * - scan_out[3]
     - -3.39 to -2.77
     - +2.69 to +3.21
   * - scan_en
     - +0.89 to +3.19
     - -1.67 to -0.64

The flow and sign-off time the top in OpenROAD with its
database, where the SRAMs and the tiles are block masters and
``at_mean_arrival`` leaves them out.  Their reference is then one of the
top's registers, as in the model view.  Sign-off of run M2 took
gram_buffer/read_row[1] at SS and mf_queue/entries[20].entry_data[15] at
FF.

These figures come from separate OpenSTA sessions on the inputs of run M2,
with the libraries, netlists, parasitics and constraints of ``make
hierarchy``, one for each view and corner.  They reported the reference
register and the worst path through the scan pins of tiles[2].  Two more
sessions of the model view listed the start and end of the worst path through
every tile pin, and the tile chains' end registers were read from the tile's
final netlist.  The other tiles were not split path by path.
