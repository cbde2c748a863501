Closure of gme_top after run M2
===============================

Run M2 (``make signoff`` from a clean clone of 8bd09e6) signed off both
levels, and two of the project's own checks missed: the tile clock pins
were 21.0 ps apart against 15 ps, and 24 tile pins at SS and 40 at FF
disagreed with flat timing by more than 10 ps.  Hold at FF passed by only
3.2 ps.  The runs below took M2's databases as their input, each in a build
folder of its own, and decided the changes that the closing run carries.

Scan stitching (run Q1)
-----------------------

The top joined each tile's scan_out[2] to the same tile's scan_in[3] (and
scan_out[0] to scan_in[1]).  Flat timing credits such a path with the
tile's common clock path, down to one leaf buffer for chains 2 and 3, which a
Liberty view cannot do, so the views read it up to 33.8 ps pessimistic at SS
and 18.7 ps at FF.  Top chain 2k+h now takes chain 2h of tile k and chain
2h+1 of tile k xor 1.  The scan stage on M2's power-grid database (commit
934ecd5) gave the same lengths as before::

    top flops 7789, tile chains 880 881 880 881, longest 2248, shortest 2247, spread 0.0%

The chain trace now fails a chain that enters a tile it has already
passed.  On M2's own stitched database all 16 chains fail it, for example::

    chain 0 FAIL: from scan_in[0] over 1367 flops to tiles\[0\].tile_instance again, at scan_in[1]

and on the new stitching all 16 reach their scan_out over 2,247 or 2,248
flops.  The shift simulation of the new chains runs in the closing run.

Port reference in the hierarchy check (run Q2)
----------------------------------------------

The rest of M2's disagreement was on scan_out[1], scan_out[3] and scan_en,
the only tile pins whose worst paths start or end at a top port.  Port
budgets count from the register nearest the mean clock arrival.  The
comparison runs in sta without a database, so the flat view's mean took in
the tiles' 28,176 flops as well as the top's 7,789 and 6 SRAMs, while the
model view's took only the top's (mean 263.17 against 250.71 ps at FF, 418.91
against 413.56 ps at SS).  Every path to or from a port moved by the
difference.  The model view now runs first and names its register and mean,
and the flat view takes them through ``port_reference`` in the top's SDC,
which sign-off never sets (commits a2bbc19 and a8ff364).  The views of M2
compared again:

.. list-table::
   :header-rows: 1

   * - Pins
     - Gap on M2
     - Gap with one reference (Q2)
   * - scan_en, FF hold
     - -12.1 to -13.1 ps
     - -0.6 to -1.7 ps
   * - scan_out[1], FF hold
     - +14.9 to +15.6 ps
     - +3.5 to +4.2 ps
   * - pins over 10 ps, SS / FF
     - 24 / 40
     - 16 / 16
   * - mean gap, SS / FF
     - +1.15 / -0.73 ps
     - +1.16 / -0.77 ps

The 16 left at each corner are the same-tile join of run Q1.  The compare
step fails when the two views name different registers.  On the two-tile
case it failed that way before the case's SDC took ``port_reference``,
and it fails on a table whose reference line was changed by hand.  The
remaining +3.5 to +4.2 ps on scan_out[1] at FF, kinder on the view, was
not traced.

Clock targets at FF (run Q3)
----------------------------

The own targets timed the clock at SS only.  They now run again at FF
(commit 9f9f1f2).  On U6's final database, whose tile pin buffers had been
chosen at SS::

    tile_pins        14.2 ps        at most 15.0 ps    PASS  (8 tile clock pins at 175.9 to 190.1 ps)     SS
    clock_skew       64.9 ps        at most 100.0 ps   PASS  (arrivals 223.1 to 288.0 ps)                 FF
    tile_pins        16.0 ps        at most 15.0 ps    FAIL  (8 tile clock pins at 117.5 to 133.5 ps)     FF

Hold stage on the routed top (run Q4)
-------------------------------------

The stage now balances the tile pins at SS and FF together over the three
lowest levels of the tile tree, and then repairs hold to 5 ps by threshold
swaps on the cells of each remaining path (commit a79b783).  On M2's
repaired database, early and late arrivals without derates::

    spread before: ss 22.2 ps, ff 19.0 ps
    spread after:  ss 13.2 ps, ff 15.1 ps (expected 15.08 ps at the worse corner)
    pass 1: 15 register inputs under 5 ps
    pass 2: 0 register inputs under 5 ps
    cells swapped 14
    ss  setup wns    10.7 ps       ff  hold  wns     5.1 ps

Only the L and R flavours are in the top's database.  Tiles 0 and 1 lag
the others by about 15 ps at both corners, since their pair's route dropped
8 to 10 um below the buffers and changed layer at each M7 strap (104 vias,
against 25 on the straight M6 route of tiles 2 and 3).  A wire delay is the
same in ps at both corners, while an R buffer slows SS 2.4 times as much
as FF, so no set of flavours brings both corners within 15 ps.  The swaps
repaired hold from -2.5 ps to +5.1 ps with setup unchanged.

Incremental repair (run E1)
---------------------------

The repair stage routes the whole top again after its repair, which moved
FF arrivals by up to 13.3 ps (U5: +10 to -3.3 ps, M2: +10 to -2.5 ps).  An
incremental version on M2's routed database repaired as before (612 cells
added or resized), removed the wires of the 1,230 nets on those cells and
routed 1,098 nets globally in incremental mode.  Detailed routing then
crashed (segmentation fault) in the same session.  In a session of its
own it began a route of the whole top instead of the changed nets::

    Completing 20% with 286778 violations.
    Completing 50% with 628380 violations.

It was stopped there.  The stage keeps its full route, and the hold stage's
swaps, which move no wire, now carry the margin.

Tile tree without its non-default rule (run N1)
-----------------------------------------------

The tile tree's nets carry the clock trunk's rule of double spacing on M5
to M7, and M6, the only horizontal clock layer, meets a column of via pads
of the power grid at every M7 strap (5.4 um pitch).  Run N1 routed M2's
clock-tree database again with the tile tree's nets left on the default
rule, by global and detailed routing at 8 threads (clean, 0 violations),
in a build folder of its own.  Tile clock pin arrivals after detailed
routing, extracted, without derates, early and late in ps:

.. list-table::
   :header-rows: 1

   * - Tiles
     - M2, SS
     - N1, SS
     - M2, FF
     - N1, FF
   * - 0, 1
     - 199.1 to 207.3
     - 201.2 to 207.8
     - 131.9 to 137.3
     - 131.5 to 135.4
   * - 2, 3
     - 190.6 to 197.6
     - 196.6 to 203.4
     - 125.1 to 129.3
     - 128.2 to 132.4
   * - 4, 5
     - 189.9 to 199.5
     - 210.3 to 216.9
     - 122.7 to 129.4
     - 137.2 to 141.0
   * - 6, 7
     - 196.4 to 204.5
     - 221.5 to 228.7
     - 128.2 to 133.5
     - 146.8 to 151.4

Without the rule the two pins of each pair came within 0.6 ps of each
other (M2: up to 2.7 ps), but the long nets of the upper levels routed
unevenly, and tiles 6 and 7 came 25 ps after tiles 2 and 3.

Run N2 kept the rule on the two upper levels (the nets driven by the
buffers tile_clock_1* and tile_clock_2*) and left the pairs' nets and the
pins' own nets on the default rule, otherwise as N1 (clean, 0 violations):

.. list-table::
   :header-rows: 1

   * - Early to late, all pins
     - M2
     - N1
     - N2
   * - SS
     - 189.9 to 207.3 ps (17.4)
     - 196.6 to 228.7 ps (32.1)
     - 194.0 to 208.4 ps (14.4)
   * - FF
     - 122.7 to 137.3 ps (14.6)
     - 128.2 to 151.4 ps (23.2)
     - 125.7 to 136.8 ps (11.1)
   * - Late arrivals only, SS and FF
     - 11.0 and 11.1 ps
     - 25.3 and 19.4 ps
     - 7.7 and 7.2 ps

N2 is the better wiring before any flavour is chosen, at both corners.
These figures are from detailed routing, before the repair stage routes the
top again, and N2 ran after the closing run had started from commit
54de250, which keeps the rule on the whole tile tree.  The change is not in
the flow.


Clean run at 54de250 (run M3)
-----------------------------

``make signoff`` from a fresh clone of commit 54de250, with an empty HOME
and a build folder of its own, started at 07:29.  It carried the
stitching, the port reference, the targets at FF and the hold stage above,
but not N2's wiring.  The machine was shut down at about 10:45, while the
top's sign-off, the hierarchy comparison and the top's scan shift were
still running; their results and the build folder were lost with it, and
the figures below are those read from the logs before then.

The tile came out bit for bit as in M2 (the same DEF, views and reports),
and its ``signoff run`` ended in SIGNOFF PASS with 28 checks, the new
``die_area_um2`` goal among them: setup +17.48 ps at SS, hold +3.78 ps at
FF, 165,215 um of wire.

The top's repair stage found -25.6 ps of setup on the routed database and
repaired it (553 cells, 522 of them hold buffers), but the full reroute
that follows moved the arrivals, and the stage ended at -2.2 ps setup and
-2.0 ps hold.  The hold stage then balanced the tile pins (18.7 and 14.7 ps
early to late at SS and FF before, 13.0 and 10.7 ps after, one buffer
swapped) and repaired hold to +5.2 ps, but it only slowed paths, so setup
stayed at -2.2 ps.  The two failing endpoints::

    startpoint  mf_queue/read_pointer[1] (register)
    endpoint    mf_port/tdata[24] (register)
    slack       -2.2 ps, setup, func, SS; five R-flavour cells on the path

Checks read before the shutdown:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - signoff, gme_tile
     - SIGNOFF PASS, 28 checks
   * - signoff, gme_top
     - slack FAIL: setup, func, SS, -2.2 ps on 2 endpoints; every other
       check that had ended passed; drc had not ended
   * - targets-tile
     - PASS at SS and FF (FF: insertion 154.5 ps, skew 44.0 ps)
   * - targets-top
     - PASS; SS: insertion 440.6 ps, skew 96.0 ps, tile pins 11.7 ps;
       FF: 276.1 ps, 57.4 ps, 10.5 ps
   * - fourstate, scan-shift-tile
     - PASS
   * - hierarchy, scan-shift-top
     - still running at the shutdown; no result

Setup repair in the hold stage (run U7)
---------------------------------------

The hold stage now also repairs setup to 5 ps, by the faster flavour (R to
L) of the cells on each path under it where hold through the cell keeps
5 ps, before its hold swaps; it reads the path's cells before any swap, and
takes its final figures from a fresh timing of the parasitics, since an
incremental update after swaps read -596 ps on one path where a new timing
read none (commit ca94bed).  Run U7 ran ``make top-final`` at ca94bed on a
copy of M3's build, so only the hold stage ran again:

.. list-table::
   :header-rows: 1

   * - Figure (flow, extracted)
     - M3
     - U7
   * - setup, SS
     - -2.2 ps
     - +9.3 ps
   * - hold, FF
     - +5.2 ps
     - +5.2 ps
   * - swaps, setup / hold
     - none / count not read before the shutdown
     - 6 / 25
   * - tile pins early to late, SS / FF
     - 13.0 / 10.7 ps
     - 13.0 / 10.7 ps

``make targets-top`` on U7 gave the same figures as M3 (PASS).  Its
``signoff run --record`` on the top had passed slack (36 of 36 items) and
every other check up to ir when the machine was shut down; drc, routing
and mutants had not ended, and its record was lost.  The closing run
below starts from a commit that includes ca94bed.

.. figure:: img/top_final_m3.png
   :width: 100%

   Final top of run U7 (M3's database after the hold stage of commit
   ca94bed).

Closing run (run M4)
--------------------

``make signoff SIGNOFF_RUN_ARGS=--record`` from a fresh clone of commit
1e2e091 (which carries every change above, ca94bed's setup repair among
them, and not N2's wiring), with an empty HOME and a build folder of its
own, started at 10:48 and ended at 18:02 (434 minutes) with
``signoff: 12 passed, 0 failed``.  Each level's ``signoff run`` took ``--record``.
The machine was a new one, on which the tile's detailed routing alone took
1 h 55 min (M2's whole tile build: 1 h 14 min), and a CI run went on beside
the tile's build for its first 36 minutes.

.. list-table:: Steps of run M4
   :header-rows: 1

   * - Step
     - Status
     - Result
   * - signoff-build-tile-cts
     - 0
     - the tile through its clock tree and views, 10:48 to 11:13
   * - signoff-build-tile
     - 0
     - the tile to GDS, views and reports, to 13:33
   * - signoff-build-top-place
     - 0
     - the top through placement, 11:13 to 11:27
   * - signoff-tile
     - 0
     - SIGNOFF PASS gme_tile, 27 checks
   * - signoff-build-top
     - 0
     - the top to GDS, 13:33 to 16:17
   * - signoff-top
     - 0
     - SIGNOFF PASS gme_top, 29 checks, 16:17 to 17:36
   * - hierarchy
     - 0
     - HIERARCHY PASS, 16:17 to 17:36
   * - scan-shift-top
     - 0
     - SCAN SHIFT PASS
   * - targets-tile
     - 0
     - PASS at SS and FF
   * - targets-top
     - 0
     - PASS at SS and FF
   * - fourstate
     - 0
     - FOURSTATE PASS
   * - scan-shift-tile
     - 0
     - SCAN SHIFT PASS

Tile
^^^^

The tile came out with the figures that run R5 had recorded (the
``--record`` run left ``runs/signoff.csv`` unchanged for gme_tile), where M2
and M3 had been 1.2 ps slower in setup: SIGNOFF PASS, 27 checks, setup
+18.7 ps at SS (sign-off +18.66 ps), hold +3.55 ps at FF, 165,213 um of wire,
11.64 mW.  Its worst paths, from the flow's reports on the extracted
parasitics:

.. list-table::
   :header-rows: 1

   * - Check
     - Start
     - End
     - Slack
     - What limits it
   * - Setup, SS
     - full.lanes[7].multiplier/product_ii[6]
     - full.tree/pair_real[3][16]
     - +18.7 ps
     - logic from a multiplier product register to the adder tree's pair
       register, about ten cells
   * - Hold, FF
     - regfile/banks[1].words[1].word[3]
     - regfile/banks[0].words[5].word[27]
     - +3.5 ps
     - a scan hop between register-file words (SI pin), flop to flop
   * - Hold, SS
     - full.tree/pair_imag[2][11]
     - full.lanes[7].multiplier/product_ii[3]
     - +20.7 ps
     - a scan hop (SI pin)
   * - Setup, FF
     - feed_data[33]
     - feed_data_q[33]
     - +212.3 ps
     - the input budget

Top
^^^

.. list-table:: Top timing by stage, run M4, flow figures on extracted parasitics
   :header-rows: 1

   * - Stage
     - Setup, SS
     - Hold, FF
   * - Clock tree (estimated wires)
     - +6.4 ps
     - +3.9 ps
   * - Global route
     - -18.0 ps
     - -2.5 ps
   * - Detailed route (0 violations), extracted
     - -8.0 ps
     - -10.6 ps
   * - Repair stage: 658 cells added or resized, whole top routed again
     - -10.7 ps
     - +5.5 ps
   * - Hold stage: tile pins balanced, setup and hold repaired to 5 ps by
       threshold swaps
     - +12.0 ps
     - +5.5 ps
   * - Sign-off
     - +12.0 ps
     - +5.5 ps (TT +13.4 ps)

The repair stage repaired the routed top (658 cells added or resized, router
clean) and routed it whole again, after which setup read -10.7 ps at SS on
18 endpoints, the worst at configuration/re_count[11] through the sample
skid and sample input logic, and hold +5.5 ps at FF.  The hold stage then
balanced the tile pins and swapped 5 cells from R to L on that path; no
endpoint was left under 5 ps, and no hold swap was needed::

    spread before: ss 22.4 ps, ff 17.8 ps
    spread after:  ss 14.2 ps, ff 13.2 ps (expected 14.26 ps at the worse corner)
    configuration/re_count[11]$_SDFF_PN0_/D at -10.7 ps: sample_skid/_476_ AND2x2_ASAP7_75t_R to AND2x2_ASAP7_75t_L, now -2.9 ps
    ...
    configuration/re_count[11]$_SDFF_PN0_/D at 4.3 ps: clone9764 BUFx2_ASAP7_75t_R to BUFx2_ASAP7_75t_L, now 20.3 ps
    setup pass 2: 0 endpoints under 5 ps
    after the swaps, on the same parasitics, timed again
    ss  setup wns    12.0 ps  tns        0.0 ps
    ff  hold  wns     5.5 ps  tns        0.0 ps

Two buffers of the tile tree changed flavour (tile_clock_06023 and
tile_clock_pin6018, L to R), which brought tiles 2, 3 and 4 later by 7 to
11 ps at SS.

The own targets on the final databases (``make targets-tile`` and ``make
targets-top``):

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - SS
     - FF
   * - Tile insertion, skew
     - 350 ps, 80 ps
     - 252.6 ps, 73.5 ps
     - 154.8 ps, 44.3 ps
   * - Top insertion, tiles included
     - 600 ps
     - 436.9 ps
     - 279.5 ps
   * - Top skew, tiles included
     - 100 ps
     - 88.7 ps (arrivals 348.3 to 436.9 ps)
     - 62.0 ps (217.5 to 279.5 ps)
   * - Tile clock pins apart
     - 15 ps
     - 12.9 ps (171.4 to 184.3 ps)
     - 12.9 ps (111.8 to 124.8 ps)
   * - Channels, SLVT share
     - 10 um, 28%
     - 4.32 um, 0.0%
     -

Against the figures that opened this record:

.. list-table::
   :header-rows: 1

   * - Figure
     - M2
     - M4
   * - Tile clock pins apart, SS / FF
     - 21.0 ps / not measured
     - 12.9 ps / 12.9 ps
   * - Top skew, SS / FF
     - 96.4 ps / not measured
     - 88.7 ps / 62.0 ps
   * - Top hold at FF (sign-off)
     - +3.2 ps
     - +5.5 ps (TT +13.4 ps)
   * - Top setup at SS (sign-off)
     - +10.7 ps
     - +12.0 ps
   * - Tile pins over 10 ps from flat timing, SS / FF
     - 24 / 40
     - 0 / 0

The top's ``signoff run --record`` ended in SIGNOFF PASS with 29 checks
(setup +12.0 ps at SS, from sample_skid/read_select to
configuration/re_count[13]; hold +5.5 ps at FF, a scan hop from
re_fifo/entries[9].entry_data[82] to the SI pin of
re_fifo/entries[10].entry_data[81]; TT hold +13.4 ps; drop 1.82% VDD and
1.68% VSS at the SRAMs; clock slew 42.4 ps; power 142.5 mW; DRC 0).  Its
figures are in ``runs/signoff.csv``.

.. list-table:: Worst paths of the top, sign-off, mode func
   :header-rows: 1

   * - Check
     - Start
     - End
     - Slack
   * - Setup, SS
     - sample_skid/read_select
     - configuration/re_count[13]
     - +12.0 ps
   * - Hold, FF
     - re_fifo/entries[9].entry_data[82]
     - re_fifo/entries[10].entry_data[81] (SI)
     - +5.5 ps
   * - Hold, SS
     - tiles[0].feed_stage/rf_data[45]
     - re_fifo/entries[0].entry_data[117]
     - +22.1 ps
   * - Setup, FF
     - s_sample_tvalid
     - sample_skid/write_select
     - +172.1 ps

The setup path is the one that the hold stage's swaps set to its 5 ps
margin and beyond (R to L on five cells); the hold path is a scan hop,
which the hold stage left at the 5 ps to which the repair stage had brought
it.

The hierarchy comparison (79 minutes) ended in HIERARCHY PASS: no tile pin
over 10 ps at either corner (worst -6.06 ps at SS and +4.47 ps at FF, both on
scan_out pins), 455 of 455 chain hops with flat hold of at least +82.4 ps,
chain registers 15.9 ps apart at FF.  The table by pin group is in the Tile
model against flat timing document.

``make scan-shift-top`` shifted patterns through all 16 chains of the final netlist (2,247 and 2,248 flops) and ended in SCAN SHIFT PASS.

``make handoff`` on the build wrote 27 files with their MANIFEST in 122 s.
``signoff run --release`` on both levels of the build, each in an output folder of its own, ended in SIGNOFF PASS (gme_tile 28 checks, gme_top 30).

.. figure:: img/top_final_m4.png
   :width: 100%

   Final top of run M4.

.. figure:: img/tile_final_m4.png
   :width: 40%

   Final tile of run M4.
