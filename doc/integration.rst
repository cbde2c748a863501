Integration notes
=================

gme_top is one Junco-GME engine, about 530 by 180 um, and the chip places four
of them, one for each 100 MHz carrier.  Each engine takes samples and channel
estimates from the receive buffer on its west edge and delivers matched-filter
and Gram results to the detector on its east edge.  It has one clock, one
reset and four AXI4-Stream ports, and it is configured through its own sample
stream.  Fields, registers and the edge-by-edge behaviour are defined in the
Interface document.  Figures marked as estimates are the plan's until a run
gives them.

Streams
-------

.. list-table::
   :header-rows: 1

   * - Stream
     - Peer
     - Edge
     - Data and user bits
     - Rate for one carrier
   * - s_sample
     - Receive buffer
     - West
     - 128 + 8
     - 629 M beats/s (8 an RE)
   * - s_est
     - Receive buffer
     - West
     - 64 + 8
     - 70 M beats/s (128 an RB)
   * - m_mf
     - Detector
     - East
     - 64 + 1
     - 629 M beats/s, and one beat a packet
   * - m_gram
     - Detector
     - East
     - 64
     - 20 M beats/s (36 an RB)

The rates assume 273 RBs of 144 data REs in each 0.5 ms slot.  Both inputs
are registered at the pins, and the outputs, including the two treadys that
the block drives, come from registers.

Receive buffer
^^^^^^^^^^^^^^

The receive buffer replays each slot one group at a time, as 68 groups of 4
RBs and one of 1 RB.  It marks group starts and slot starts on both streams and
gives every slot a parity bit on tuser[7].  The parity must alternate from one
slot to the next (for example the slot number modulo 2), because
resynchronization tells consecutive slots apart by it.

The buffer must keep the lead rule of the Interface document.  A group's
estimates are complete before the last RB of the previous group starts on the
sample stream, and the estimates of slot S+1 do not start before the first
sample beat of slot S.  Later estimates are waited for with s_sample_tready
low, at a cost in throughput only, but resynchronization after an error is
correct only while the rule holds.

Configuration
^^^^^^^^^^^^^

Configuration packets are single beats on the sample stream with tuser[4] and
tlast set, sent between RBs.  Each packet is answered by one beat on m_mf with
m_mf_tuser set, behind every output of the REs sent before the packet.  A
packet found inside an RB is answered with status in_rb and not applied.  A
write takes effect from the next RB that starts on the sample stream.
Packets are answered in every state outside reset, including while the inputs
drop beats after reset or a framing error, and control software can configure
the engine before the first slot.  Responses carry the packet's tag, and
software matches them by it.

Detector
^^^^^^^^

The detector may apply backpressure on either output at any time.  No beat is
lost or repeated, and the inputs stop when the output buffers are full.  m_mf
carries eight beats an RE, layers 0 to 7, interleaved with response beats that
m_mf_tuser marks.  m_gram carries the 36 entries of the upper triangle of each
RB for which Gram was enabled, and the detector forms the lower triangle by
symmetry.  When the detector lets m_gram fall two RBs behind, m_gram can pause
for up to 36 cycles while the collector writes the Gram buffer.  Results are
exact 24-bit I and Q with a 5-bit exponent.

With both outputs ready, the first m_mf beat of an RE follows the last sample
beat of that RE by about 26 cycles (estimate).

Clock and reset
---------------

core_clk runs at 1.0 GHz in mode func and 100 MHz in mode shift.  Its pin is
at the middle of the south edge.  The block's insertion from that pin to any
flop is at most 600 ps, tiles included, and the chip tree balances the four
engines against it.

rst_n is active low and asynchronous, and it can be asserted and released in
any cycle.  It must stay low for at least one clock period, or it may be
missed.  Inside, it passes a two-stage synchronizer and a registered tree.  The
ports close a few edges after rst_n falls, before any logic enters reset, and
reopen only after every register has left reset.  The Interface document,
section Reset, gives these edges.  Output beats not taken before the ports
close are lost.  After release both inputs drop beats up to the next slot
start.  In test_mode the synchronizer is bypassed, and rst_n is then a
synchronous input driven by the tester.

Scan and test
-------------

The block has 16 scan chains on scan_in[15:0] and scan_out[15:0], of about
2,180 flops each (estimate), shifted at 100 MHz.  In mode shift, scan_en and
test_mode are 1.  In mode func both must be held at 0.  Clock gates pass the
clock while scan_en is 1, and every register shifts.  The chains are stitched
in the layout, and the RTL leaves scan_in unread and scan_out at 0.  The chain
order comes from the layout flow, and a shift simulation through every chain
checks it on the final netlist.

Hardened tile
-------------

The eight tiles are one hardened block, gme_tile, which the chip never sees
directly.  The top uses its views as follows.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - View
     - Use at the top
   * - LEF
     - Placement of the eight instances in an unmirrored west-to-east row, so
       that chain_out and chain_in meet on the same M4 tracks across each
       channel.  The tile blocks M1 to M6, and its power pins are its M6
       straps.
   * - Liberty at SS, TT and FF
     - Timing of the top.  Each view is merged from scalar views of the routed
       tile, each written in a session of its own with no driving cell.  Its
       checks carry the tile's own OCV, so the top adds no clock uncertainty
       on the tiles' core_clk pins.
   * - Netlist and parasitics
     - Flat timing of the whole engine, which the comparison is checked
       against, and gate-level simulation.
   * - GDS
     - Merged into the top's GDS for the layout checks and the hand-off.

Setup and hold checks of every input pin in the Liberty views are tables over
the transition at core_clk, with points at 20, 50 and 100 ps, and the
transition at the constrained pin, with points at 5, 20, 40, 80, 160 and
320 ps.  Clock-to-output arcs are tables over the transition at core_clk and
the output load, and the clock tree paths of core_clk are tables over its
transition.  Each point is a scalar view written with one transition on
core_clk and one on every other input, and ``flow/gme_tile/merge_views.py``
merges the 18 views of a corner into one.  The merge stops when the views
differ in anything but these tables, or when two views with the same
transition at core_clk differ in anything but their checks.

The points must span the slews at the tile pins in the top.  The top's clock
tree drives the tiles' core_clk pins with 55 to 90 ps at SS and 41 to 81 ps
at FF (top run U1), and the first buffer of the tile's tree is slower by
about 15 ps at SS with such an edge than with an ideal one.  From 20 to
100 ps at core_clk, an input's setup check at SS falls by about 13 ps and its
hold check rises by as much.  From 5 to 320 ps at the constrained pin, the
setup check grows by about 60 ps at SS and the hold check falls by as much.

``write_timing_model`` takes no derate into any value of the view, while the
top derates the view's clock-to-output arcs as it does its own cells but
leaves every check as written.  Without further steps, the tile's 5% OCV on
its own clock tree and input paths would be lost at the top, about 21 ps at
SS on a typical input.  ``flow/gme_tile/timing_model.tcl`` therefore
measures every check again from the required times at the input, with the
inputs launched at the clock edge and no clock uncertainty, first with the
derates and then without.  The value measured without derates must equal the
model's own within 0.01 ps for every check, which ties each measurement to
its arc, and the value with derates replaces it.  For a rising
feed_data[50] at SS, with 20 ps at core_clk and 40 ps at the pin, the setup
check goes from -17.2 ps to 3.3 ps and the hold check from 47.0 ps to
67.8 ps.

The clock-to-output arcs of ``write_timing_model`` come from the late paths,
and the top times hold with the same arcs.  ASAP7's Liberty gives each pin a
smaller capacitance for early paths, so the tile's early clock-to-output at
FF is about 4% shorter than the late one (206.1 ps against 214.7 ps for a
falling chain_out_data[12] with 50 ps at core_clk).  The arcs as written
also read up to 5 ps (FF) and 11 ps (SS) slower than the late arrival that
the tile's own timing gives.  Each table of the fast view is therefore moved
to the early arrival at the SDC's output load, and each table of the slow
and typical views to the late arrival, both without derates.  The fast view
then reads setup at FF a few ps kind, where the tile-boundary paths have
more than 300 ps of slack, and the slow view reads hold at SS a few ps
pessimistic.

The tile closes hold on its chain inputs itself, and the channels between
tiles hold no cells.

Model against flat timing
-------------------------

The top's sign-off times each tile by its Liberty view.  The comparison
checks that view against flat timing of the whole engine, in which every
tile instance is its final netlist with its own extracted parasitics.  It is
run by ``make hierarchy`` on the final databases of both levels, and it
writes ``build/own/hierarchy/hierarchy.rpt``.

Each corner is timed in two OpenSTA sessions of its own, setup at SS and
hold at FF.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Input
     - Flat view
     - Model view
   * - Top
     - Netlist and SPEF from the top's final database
     - The same
   * - Tiles
     - The tile's final netlist under all eight instances, and the tile's SPEF
       of the corner read with ``read_spef -path`` for each
     - The tile's Liberty view of the corner
   * - Constraints
     - The top's flow SDC as it is read after the clock tree, with the clock
       propagated
     - The same

The top's flow writes no SPEF, so the top is extracted from its final
database with the platform's rules in a separate session, and its netlist
is written in that session too.  The platform has one set of extraction
rules, so one SPEF serves both corners.  ``insert_buffer`` gives a new net
the name of its buffer, and the SPEF reader then takes the net's inner nodes for
pins of that buffer and loses them.  Such nets are renamed before the SPEF
and the netlist are written, which changes no connection.  The top's scan
enable tree is built this way, and so is its clock tree.  The tile's SPEF
comes from the tile's flow and is read as it is, so the tile's scan enable
nets stay partly unannotated in the flat view, as they were in the session
that wrote the tile's view.  The report gives that count.

For every tile pin but the clock, the worst slack of any path through the
pin is taken in both views, setup at SS and hold at FF, path by path with
``find_timing_paths -through`` on the Liberty pin or on the hierarchical
pin.  The slack that the timing graph keeps at a pin is not used, because it
carries the clock reconvergence credit of the worst path to the endpoint
beyond.  In a flat tile that path can start at a register of the same tile,
and its credit then appears on every path from the top (37 ps at FF from
rst_n_q to rf_we_q).  A pin with no load beyond it, inside the tile for an
input and outside the tile or in another tile for an output, has no slack.
A scan chain that leaves a tile and enters it again is thus timed through
both pins.  The gap is the model's slack less the flat slack, so a positive
gap is a model that reads kinder than flat timing.  The search path by path
takes about 15 minutes in each flat session and 5 in each model session at
four threads.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Passes when
   * - Agreement at SS, setup
     - Every tile pin has a gap of at most 10 ps either way
   * - Agreement at FF, hold
     - Every tile pin has a gap of at most 10 ps either way
   * - Chain hops
     - Every bit from one tile's chain_out to the next tile's chain_in is
       found, and its flat hold slack at FF is not negative
   * - Chain register clocks
     - In each tile, the clock arrivals of the registers behind chain_in and
       ahead of chain_out lie within 20 ps of each other at FF

The report lists the 20 pins with the largest gap at each corner, every
chain hop with its hold slack, and each tile's chain register arrivals at
both corners.  It also gives the mean and range of the gap on paths into and
out of the tiles.  A gap on paths into the tiles comes from the check values
of the view, and the report gives the range of extra clock uncertainty on
the tiles' core_clk pins that would bring every input within 10 ps.  A pin's
uncertainty replaces the clock's, so the SDC value is the clock's 30 ps
(setup) or 10 ps (hold) plus that amount.

The last line is ``HIERARCHY PASS`` or ``HIERARCHY FAIL``.  The comparison
also fails, and exits with an error, when an input file is missing, when
there are not eight tile instances or one is not linked to its netlist or
view, when a driver with loads has no parasitics, and when a pin that is
neither constant nor left open has no slack in one of the views.  A chain
pin with no register found behind it fails the chain register check.  With an
ideal clock, which a top without a clock tree has, the model view sets each
tile's clock pin early by the tile's insertion as the top's placement does,
and the chain register spread is not measured, which fails that check.

Result on the final views
^^^^^^^^^^^^^^^^^^^^^^^^^

The table gives the gap on tile run R4 and top run U1, with the views as the
flow wrote them before and as it writes them now, both compared by the
path-by-path check above.  Of the 2,788 compared tile pins, 2,716 carry
functional paths and 72 are scan ports.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Views, corner
     - Mean gap
     - Worst gap
     - Pins over 10 ps
     - Functional pins over 10 ps
   * - Before, SS setup
     - +10.6 ps
     - +33.1 ps
     - 1,475
     - 1,417
   * - Before, FF hold
     - +23.2 ps
     - +36.0 ps
     - 2,695
     - 2,653
   * - Now, SS setup
     - +2.1 ps
     - -35.8 ps
     - 40
     - 0
   * - Now, FF hold
     - +1.0 ps
     - -18.7 ps
     - 16
     - 0

The functional pins now agree within -2.4 to +3.3 ps at SS and -0.4 to
+3.1 ps at FF.  Two kinds of scan path remain over 10 ps, and neither comes
from the view's values.

- Scan chain 2 of each tile leaves on scan_out[2] and enters scan_in[3] of
  the same tile on one top net.  Flat timing removes the reconvergence
  pessimism of the tile's own clock tree, which both ends share, while a
  Liberty view ends every clock path at its core_clk pin.  The view is
  pessimistic by 35 ps at SS and 19 ps at FF on these 16 pins.
- scan_en, scan_out[1] and scan_out[3] of each tile reach top ports, whose
  delays count from the register nearest the mean clock arrival.  The flat
  view counts the tiles' registers into that mean (421.0 ps at SS) and the
  model view cannot (445.6 ps), so the top's port delays move by about
  24 ps between the views at SS and 6 ps at FF.  These 24 pins differ by
  20 to 24 ps at SS.

``make hierarchy-bad`` runs the comparison on a hand-written case of two
tiles in ``tests/cases/own/``, whose view is written in the target by
``write_timing_model`` alone, with one value for each check at an ideal
edge and no derate in it.  Its clock tree is one buffer, so the view stays
within 7.7 ps (SS) and 4.1 ps (FF) of flat timing.  With the view as
written the case must pass.  With the setup and hold checks of
chain_in_data[0] moved 30 ps kinder it must fail at both corners on that
pin of both tiles and on chain_out_data[0] of the first tile, whose worst
path ends there, and on no other pin.

Hand-off
--------

The hand-off holds the GDS, LEF, netlist, SPEF and SDC of gme_top, the tile's
GDS, LEF, netlist and Liberty at three corners, and the model-versus-flat
timing comparison.  The Makefile builds every view from a clean checkout.

Constraints by mode
-------------------

.. list-table::
   :header-rows: 1

   * - Item
     - func
     - shift
   * - core_clk period
     - 1.0 ns
     - 10 ns
   * - Clock uncertainty, setup and hold
     - 30 ps and 10 ps
     - 30 ps and 10 ps
   * - Case analysis on scan_en and test_mode
     - 0 and 0
     - 1 and 1
   * - s_sample_* and s_sample_tready, outside
     - 650 ps
     - 5.0 ns
   * - s_est_*, outside
     - 450 ps
     - 5.0 ns
   * - m_mf_* and m_gram_*, outside
     - 400 ps
     - 5.0 ns
   * - Scan ports, outside
     - not used
     - 5.0 ns
   * - Minimum port delays
     - 0
     - 0
   * - Port driver and load
     - BUFx4_ASAP7_75t_R, 5 fF
     - BUFx4_ASAP7_75t_R, 5 fF

Port budgets count from the mean arrival of core_clk at the block's port
registers, so the chip's timing of a port path must include the block's clock
insertion.
Both modes are signed off for setup at SS (0.63 V, 100 C) and for hold at FF
(0.77 V, 0 C), with 5% OCV early and late on cells and nets.  The SRAMs have
only a typical view and are derated by 10%.  Case analysis stands only in the
sign-off SDC of each mode.  The flow's own SDC leaves scan_en and test_mode
free.

Power
-----

The block has one supply, VDD, and ground, VSS, on an M8 and M9 mesh.  The chip
feeds the mesh from bumps over the block.  The block keeps its static IR drop
within 3% of the supply, 0.5% in the tiles and 2.5% in the top, measured with
the bumps as feed points along the M9 straps.  The bump positions that the
analysis assumes are listed in the top's sign-off configuration, and the chip's
bump map must match them or the analysis must be run again.  Each SRAM is taken
at 3 mW.

What the chip provides
----------------------

- A receive buffer that frames both input streams as the Interface document
  defines, alternates the slot parity and keeps the lead rule.
- Port paths within the outside budgets above, timed to the mean clock arrival
  at the block's port registers.
- core_clk at 1.0 GHz, and 100 MHz in shift, balanced against the block's
  insertion.
- rst_n low for at least one clock period.
- A detector that takes both outputs, with or without backpressure.
- VDD and VSS bumps at the positions that the block's IR analysis assumes.
- Connections for the 16 scan chains, with scan_en and test_mode held at 0 in
  mode func.

Known limits
------------

- The SRAMs are fakeram_256x64 abstracts with a typical-only Liberty (0.70 V,
  25 C).  Their timing at SS and FF and their 3 mW are estimates, and so is
  every figure that rests on them.
- Only the modes func and shift are signed off.  Capture with test_mode at 1
  is not a mode of its own, and no test patterns are part of the hand-off.
- Throughput drops, and results stay correct, when estimates break the lead
  rule, when an RB has fewer than about 12 REs, when an output applies
  backpressure, and when m_gram lags the engine by more than eight RBs.
- After reset or a framing error the inputs drop the rest of the slot, and one
  more slot when the first sample slot start has the wrong parity.  A beat in
  flight when a framing error is found may be lost.
- The order in which an estimate framing error and a STATUS read meet is free.
- The lane count is fixed at synthesis.  At 8 lanes an RB of N data REs with
  Gram takes 8N + 36 cycles.
