Resynchronization repair and the layout of main
================================================

The estimate input released a group slot only once its group was both paired
and loaded, and a sample slot start that was dropped to resynchronize had no
effect on it.  Estimates taken for a slot whose sample slot start was
dropped, used up as a framing error, or not seen after reset, therefore stayed
in the corner-turn buffer until the next reset.  With both group slots full,
s_est_tready stayed low, and an upstream that keeps the lead rule then held
the sample stream too.

The repair (Interface, section Resynchronization) restarts the estimate input
and the corner-turn loader at a dropped sample slot start, relocks the
estimate input on a new estimate slot start while the sample input drops,
holds back estimate slot starts while a sample slot start waits in its input
buffer, and skips an estimate slot that was already offered when a dropped or
erroneous sample slot start was taken.  Nothing in use is lost, because the
sample input pairs no group while it is out of sync.

Bench
-----

The run slot_resync now lays fifteen resynchronization stimuli after its own,
each after a reset (Verification, section Resynchronization).  On the RTL
before the repair it stops on the watchdog::

    slot_resync    FAIL  ... watchdog: no transfer for 20000 cycles, sample beat 536 of 2544,
                   estimate beat 6274 of 25984, ... reset 2 of 11, ... s_est_tready 0

Alone, 7 of the first nine stimuli hang there, and every one passes on the
repaired RTL.  With the repair, ``make bench`` passes its 12 runs, the
workload ratio stays 9504/9504 = 1.0000, and slot_resync takes 71,735 cycles.
``signoff run signoff/gme_top.toml --only design,bench,coverage,mutants`` at
commit 5302664 covered 609 of 609 lines and 268 of 268 branches and caught 29
of 30 mutants and 20 of 20 control mutants, one more proved equivalent.  The
survivor is the equivalent one of release 1.0.  Two mutants that survived an
earlier bench (the restart turned off at a dropped slot start, and the skid
buffer's second entry read from the head) each got a stimulus that kills it.
Four stimuli that keep the lead rule still stop both streams, and stand as
listed misses in the model's tests (Integration notes, Known limits).

Trial A4
--------

Trial A3 left hold at FF at -9.6 ps (TNS -101.6 ps) after the hold stage.  The
repair stage repairs hold on the extracted routes and then routes the whole
top again, and with the feed stage copies the new routes moved FF hold by up
to about 13 ps, more than the hold stage's threshold swaps mend.  A4 rebuilt
A3's design (commit 766f451, the tile of the same RTL and flow) with hold
repaired to 20 ps ahead of the new route instead of 10 ps.  The stage's
report::

    routed, extracted
    ss  setup wns   -18.6 ps  tns      -70.3 ps
    ff  hold  wns   -11.6 ps  tns     -104.5 ps
    cells added or resized 9335
    router violations 0
    after repair, extracted
    ss  setup wns     0.7 ps  tns        0.0 ps
    ff  hold  wns     6.7 ps  tns        0.0 ps

The repair inserted 9,324 hold buffers, and the hold stage ended at setup
+5.2 ps at SS and hold +7.3 ps at FF on the flow's extraction, with one cell
swapped for setup and none for hold.  Commit e09e4bc carries the margin.

First closing attempt Z1
------------------------

Z1 was ``make signoff`` at commit f9cbfb5, the repaired RTL, in a build
folder whose tile stages were current (the tile's RTL and flow did not
change).  Its global route read setup at -47.6 ps at SS (TNS -1,185.9 ps)
against A4's -19.2 ps, on the sample input's paths into the RE FIFO's clock
gate enables and into the response queue.  Both start at the sample skid
buffer's read_select, whose buffer tree took about 350 ps: the top is
synthesized with its hierarchy, so the skid buffer's new second read mux
stayed in the netlist at its full width (137 and 73 bits) and doubled the
select's load.  Z1 was stopped in detailed routing.  The skid buffer now gives
only the flag bits of its second entry (commits 1fe4b2a and ec0c2b9).

Second closing attempt Z2
-------------------------

Z2 was ``make signoff`` at commit ec0c2b9 in the same build folder.  After
the clock tree the worst path still read -22.3 ps at SS (TNS -174.7 ps),
from read_select through the sample input's framing checks and the flush
into the RE FIFO entries' clock gate enables::

    sample_skid/read_select$_SDFF_PN0_/CLK                 471.5
    _30_/Y (OR2x6, the flush)                              969.4
    re_fifo/entries[9].gate/icg/ENA                       1248.4
    re_fifo/entries[9].gate/icg/CLK                       1322.0   (30 ps uncertainty)
    library setup time                                     -93.1
    slack                                                  -22.3

The gate's clock arrives about 150 ps ahead of the flops that it feeds, and
its setup time at SS is about 90 ps, so an enable has some 240 ps less than a
flop's input.  A4's tree stage had read +12.2 ps on the same paths.  The
enable waited for the flush only to keep a dropped beat out of the entry at
the write pointer, which is free whenever the sample input takes a beat into
an RB, and only a write moves the pointer.  The entries now load on every
such beat (commit 4aa8ba3), and Z2 was stopped.

Closing run Z3
--------------

Z3 is ``make signoff SIGNOFF_RUN_ARGS=--record`` from a clean checkout of
commit 4aa8ba3 with an empty HOME, in the same build folder: every tile stage
was current and was not run again, and the top was built from synthesis.  The
tile's ``signoff run`` failed only on its pending power row, since the tile
met the goal::

    fail pending/power_mw: nothing fails under the pending row gme_tile:goals:power_mw: remove the row

While the top was being routed, the checkout was brought to commit a637a35,
which drops the power and hold rows from ``tb/pending`` and changes nothing
that a build stage reads, and the tile's ``signoff run`` was made again into
the run's step log (``SIGNOFF PASS gme_tile: 27 passed``).  The top's checks
and the own checks ran at a637a35.

The top's stages, from the flow's reports::

    6_1_cts           ss setup +13.9 ps, ff hold +1.5 ps, 32,566 cells
    6_2_global_route  ss setup -13.2 ps, ff hold -10.9 ps
    6_3_eco           routed, extracted: ss setup -2.1 ps, ff hold -16.6 ps
                      9,405 cells added or resized, router violations 0
                      after repair: ss setup -23.4 ps, ff hold +5.3 ps
    6_4_hold          28 cells swapped for setup: ss setup +5.0 ps, ff hold +5.3 ps

The new route after the repair cost 21 ps of setup at SS, which the hold
stage's swaps to faster flavours recovered on 31 endpoints.  Sign-off::

    SIGNOFF PASS gme_tile: 27 passed
    SIGNOFF PASS gme_top: 29 passed
    setup/func/SS 0.005101 ns, s_sample_tdata[48] to sample_skid/entries[0].entry_word[48]
    hold/func/FF 0.005314 ns, mf_queue/entries[31].entry_data[1] to mf_queue/entries[31].entry_data[0]/SI
    total 114.7 mW on the run test=workload, mode func, corner TT
    drop/VDD 1.1947 %, drop/VSS 1.3186 %

``make signoff`` took 125.5 minutes and ended with ``signoff: 11 passed,
1 failed``.  The own checks (hierarchy, scan shift at both levels, four-state
run, tile targets) passed but for one target of the top::

    clock_skew       97.6 ps        at most 100.0 ps   PASS  (arrivals 339.4 to 437.0 ps)
    tile_pins        6.8 ps         at most 15.0 ps    PASS
    skew_floor       97.6 ps        at most 99.6 ps    PASS
    skew_cap         97.6 ps        at most 90.0 ps    FAIL

The first top registers to arrive are nine flops of mf_queue entries[26],
behind one clock gate whose output drives twelve sinks at a 98 ps slew.  They
come about 13 ps ahead of the next top register, and without them the top
registers would span about 85 ps.  The hold stage aligns whole levels of the
register tree and cannot move one gated branch, so the cap is left as an
open item (``top_skew_cap`` in ``tb/pending``).

Trial A5 swapped that branch to slower flavours on a copy of Z3's final
database (the four delay cells ahead of the gate, the gate itself and its
twelve leaf buffers; a scratch script, not part of the flow) and ran ``make
targets-top`` on it.  The earliest top register moved from 339.4 to
352.9 ps, but the same branch's latest flops came to 462.1 ps, past the
previous latest top register at 437.0 ps, so the skew rose to 109.1 ps at SS
(and fell from 72.6 to 69.9 ps at FF).  The
gate's output net carries 57.6 fF to twelve leaf buffers at a 98 ps slew, and
it is the spread of that branch, not its place in the tree, that sets the
skew.  The mend is to size the gate up or split its load in the tree stage,
and to build the top again.

``make power-copies`` on Z3's databases (the tile's sign-off TT parasitics)
annotated every pin of all eight copies, and their sum meets the 84.0 mW
that design review H5 asks for::

    copy    clock mW  register data mW  combinational mW  leakage mW  total mW  energy nJ
    tile_0  2.065     1.121             6.638             0.025       9.849     114.96
    tile_1  2.065     1.190             6.891             0.025       10.171    118.72
    tile_7  2.065     1.187             6.878             0.025       10.155    118.54
    sum                                                               80.948    944.87

==============================  ================  ===============
Figure                          M6 (release 1.2)  Z3
==============================  ================  ===============
tile setup at SS (sign-off)     +18.7 ps          +26.5 ps
tile hold at FF (sign-off)      +3.55 ps          +5.70 ps
top setup at SS (sign-off)      +11.2 ps          +5.10 ps
top hold at FF (sign-off)       +5.11 ps          +5.31 ps
top hold at TT (sign-off)       +14.3 ps          +13.4 ps
tile power at the workload      11.64 mW          9.84 mW
top power at the workload       142.90 mW         114.73 mW
eight tile copies (own script)  93.33 mW (W1)     80.95 mW
top skew, insertion at SS       86.5, 457.1 ps    97.6, 437.0 ps
top skew, insertion at FF       60.3, 289.5 ps    72.6, 286.3 ps
tile pins apart, SS and FF      13.1, 13.6 ps     6.8, 7.9 ps
tile skew at SS (own script)    73.5 ps           60.8 ps
top IR drop, VDD and VSS        1.82%, 1.68%      1.19%, 1.32%
top cells, synthesized          24,027            26,184
top cell area (sign-off)        4,987 um2         6,103 um2
top wire length (sign-off)      --                344,320 um
tile cells, synthesized         28,969            28,838
top coverage, lines/branches    579/260           609/268
==============================  ================  ===============

.. figure:: img/z3_top.png
   :width: 90%

   Routed top of run Z3 (the flow's picture script).

Trial A6
--------

A6 is the hold stage with the clock leaf trim (``flow/gme_top/leaf_trim.tcl``,
commit 1f856d1), run by hand on a copy of Z3's build from Z3's repaired top
(``6_3_eco.odb`` and its extraction), then the final stage and ``make
targets-top``.  On Z3's routes the tree stage's branch balance leaves the
leaves of one branch apart: the two leaves beside the clock gate of
mf_queue entries[26] came 38 ps ahead of its far ones, and the leaves of 32
flops under the RE FIFO's gates came about 15 ps after leaves of a few flops.
The trim gives the cell that clocks the earliest top register the slower
flavour and the one of the latest register the faster, one step at a time,
while the range narrows and the slack of each register pin below the cell
holds.  The hold stage's report::

    top clock leaves by flavour, top flops' range at SS with the constraints' derates
      before 345.8 to 486.6 ps (140.8 ps), after 357.2 to 477.6 ps (120.4 ps)
      cells swapped 9, swaps refused 0
        clock_leaf4217 BUFx12f_ASAP7_75t_L to BUFx12f_ASAP7_75t_R (early end, ...)
        clock_leaf4451 BUFx12f_ASAP7_75t_L to BUFx12f_ASAP7_75t_SL (late end, ...)
    top registers against the tiles' flops, arrivals without derates
      before    ss top 375.8 to 454.8, tiles 381.9 to 450.9, skew 79.0; ff ... skew 66.9
      after     ss top 384.5 to 463.9, tiles 390.8 to 460.2, skew 79.4; ff ... skew 66.6
    after the swaps, on the same parasitics, timed again
    ss  setup wns     5.5 ps
    ff  hold  wns     5.3 ps

In Z3 the same alignment read a skew of 99.4 ps at SS.  Two leaves took the
slower flavour and seven the faster; the trim stopped where the earliest
leaf was already at R.  ``make targets-top`` on A6's final database::

    clock_insertion  437.5 ps       at most 600.0 ps   PASS
    clock_skew       77.6 ps        at most 100.0 ps   PASS  (arrivals 360.0 to 437.5 ps)
    tile_pins        7.0 ps         at most 15.0 ps    PASS
    skew_floor       77.6 ps        at most 79.6 ps    PASS
    skew_cap         77.6 ps        at most 90.0 ps    PASS
    (FF) clock_skew  66.1 ps        at most 100.0 ps   PASS

``signoff run signoff/gme_top.toml`` on A6's build read setup +5.32 ps at SS
and hold +5.31 ps at FF.  It failed where A6 was not a full build: the GDS
was Z3's and was not streamed again (gds/cells in lvs and drc), the build
held no run of the tile (levels), and the top's power without the tiles'
own figures read 35.94 mW (record).

Closing attempt Z4
------------------

Z4 is ``make signoff SIGNOFF_RUN_ARGS=--record`` from a clean checkout of
commit 1f856d1 with an empty HOME and an empty build folder.  The tile was
built, and its ``signoff run``, ``targets-tile`` and the four-state run ended
with status 0.  The tile's scan shift was still running when the next attempt
was started in the same build folder, whose start removed the step status
files, so Z4's own summary line counts nothing.  The tile's synthesis,
floorplan, grid, scan and global placement came out byte for byte as in the
build that Z3 used, but its detailed placement mirrored 6,237 cells where
that build's had 6,235 (``5_place.log``), so the tile's views and clock
figures differ a little (tile flops from an undriven pin at SS 207.9 to
266.2 ps against 206.0 to 266.8 ps).  The top's tree stage then stopped::

    Error: cts.tcl, 563 the top flops' range stays -5.6 ps off the middle of the tiles'

against its tolerance of 5 ps: the sizes of trim_cells on the register
tree's top buffer move the middle in coarser steps.  The tree stage now tries
those sizes in the primary flavour and in R, on the earlier tree's top buffer
and then on the other's (commit 3a3be15).

Closing attempt Z5
------------------

Z5 is ``make signoff`` at commit 3a3be15 in Z4's build folder, from a clean
checkout with an empty HOME; the tile and the top's placement were current.
The tree stage stopped again 5.6 ps off.  A copy of the stage cut short
before the trim, on the same placed top, timed the two trees' top buffers::

    after the delay cells           offset +7.1 ps (top flops 402.6 to 489.3 ps, tiles 406.5 to 471.3 ps)
    tile tree top BUFx10 for BUFx12f   -5.6 ps        BUFx16f R   -7.6 ps
    register tree top BUFx12f for BUFx16f  +8.6 ps    BUFx10      +21.5 ps   BUFx16f R  +23.2 ps

The trim took the tile tree's BUFx10 and found no register tree size between
BUFx16f and BUFx10.  The stage now also tries BUFx16f, BUFx12f and BUFx12 in
both flavours (commit e9aaa56).

Closing run Z6
--------------

Z6 is ``make signoff SIGNOFF_RUN_ARGS=--record`` from a clean checkout of
commit e9aaa56 with an empty HOME, in the build folder of Z4 and Z5: the
tile, built from an empty folder in Z4, and the top's placement were
current, and the top was built from its tree stage on.  Every step ran at
that commit.  The top's stages, from the flow's reports::

    6_1_cts           top buffers BUFx12f (register tree), BUFx12 (tile tree)
                      ss setup +10.5 ps, ff hold +1.5 ps, 32,537 cells
    6_2_global_route  ss setup -12.7 ps, ff hold -10.0 ps
    6_3_eco           routed, extracted: ss setup -1.9 ps, ff hold -14.5 ps
                      9,353 cells added or resized, router violations 0
                      after repair: ss setup -23.2 ps, ff hold -0.2 ps
    6_4_hold          17 clock leaves trimmed; 36 cells swapped for setup and 1 for hold:
                      ss setup +5.5 ps, ff hold +6.4 ps

The hold stage's clock steps on the final routes::

    top clock leaves by flavour, top flops' range at SS with the constraints' derates
      before 382.4 to 518.6 ps (136.2 ps), after 393.9 to 509.5 ps (115.5 ps)
      cells swapped 17, swaps refused 0
    top registers against the tiles' flops, arrivals without derates
      before    ss top 414.5 to 485.3, tiles 391.0 to 459.3, skew 94.3; ff ... skew 60.9
      after     ss top 399.6 to 468.5, tiles 399.6 to 468.4, skew 68.9; ff ... skew 58.5

Four leaves took the slower flavour and thirteen the faster.  The project's
targets on the final databases
(``make targets-top``)::

    clock_insertion  444.4 ps       at most 600.0 ps   PASS
    clock_skew       68.6 ps        at most 100.0 ps   PASS  (arrivals 375.8 to 444.4 ps)
    tile_pins        9.0 ps         at most 15.0 ps    PASS
    skew_floor       68.6 ps        at most 69.4 ps    PASS  (tile floor 69.4 ps; top flops 375.8 to 442.9 ps)
    skew_cap         68.6 ps        at most 90.0 ps    PASS
    (FF) clock_insertion 289.4 ps, clock_skew 58.1 ps, tile_pins 7.2 ps

The top registers now lie inside the tiles' flop range at SS (375.8 to
442.9 ps against 377.0 to 444.4 ps), so the skew stands at the tiles' floor.
The tile's targets: utilization 56.5%, insertion and skew 260.5 ps and
58.4 ps at SS, 152.2 ps and 32.7 ps at FF.

Sign-off, from the two ``signoff run`` summaries::

    SIGNOFF PASS gme_tile: 27 passed
    SIGNOFF PASS gme_top: 29 passed
    gme_top setup/func/SS 0.00578 ns, m_mf_tready to mf_credit_pipe[0]$_SDFF_PN0_/D
    gme_top hold/func/FF  0.006415 ns, tiles[7].feed_stage/rf_data[17]$_DFF_P_/QN to mf_queue/entries[26].entry_data[49]$_DFF_P_/SI
    gme_top hold/func/TT  0.012754 ns
    gme_top total 114.7 mW on the run test=workload, mode func, corner TT
    gme_top drop/VDD 1.1873 %, drop/VSS 1.318 %, clock slew at TT 56.2 ps (at most 60)
    gme_tile setup 0.024249 ns, hold 0.00532 ns, power 9.847 mW, drop 0.071 %

The hierarchy check read 0 of 2,788 tile pins over 10 ps (gaps -4.02 to
+3.09 ps at SS setup, -1.09 to +2.27 ps at FF hold) and the chain hops' worst
hold +86.5 ps at FF.  ``make signoff`` took 137.0 minutes and ended with
``signoff: 12 passed, 0 failed``.  ``make power-copies`` on Z6's databases
(the tile's sign-off TT parasitics), run after the closing run in another
checkout of e9aaa56, summed the eight copies to 80.980 mW (945.24 nJ);
tile_0 9.854 mW.

The top's clock slew at the flops is 56.2 ps at TT (at re_fifo
entries[6]), under the limit of 60 ps, against 51.0 ps in Z3 (at re_fifo
entries[3]).  The rise was not traced; the leaf trim changes only the
flavour of leaf buffers, and the top was placed on a different tile build.

==============================  ================ ===============  ===============
Figure                          M6 (release 1.2)  Z3               Z6
==============================  ================ ===============  ===============
tile setup at SS (sign-off)     +18.7 ps          +26.5 ps         +24.2 ps
tile hold at FF (sign-off)      +3.55 ps          +5.70 ps         +5.32 ps
top setup at SS (sign-off)      +11.2 ps          +5.10 ps         +5.78 ps
top hold at FF (sign-off)       +5.11 ps          +5.31 ps         +6.42 ps
top hold at TT (sign-off)       +14.3 ps          +13.4 ps         +12.8 ps
tile power at the workload      11.64 mW          9.84 mW          9.85 mW
top power at the workload       142.90 mW         114.73 mW        114.69 mW
eight tile copies (own script)  93.33 mW (W1)     80.95 mW         80.98 mW
top skew, insertion at SS       86.5, 457.1 ps    97.6, 437.0 ps   68.6, 444.4 ps
top skew, insertion at FF       60.3, 289.5 ps    72.6, 286.3 ps   58.1, 289.4 ps
tile pins apart, SS and FF      13.1, 13.6 ps     6.8, 7.9 ps      9.0, 7.2 ps
tile skew at SS (own script)    73.5 ps           60.8 ps          58.4 ps
top IR drop, VDD and VSS        1.82%, 1.68%      1.19%, 1.32%     1.19%, 1.32%
top cell area (sign-off)        4,987 um2         6,103 um2        6,098 um2
top wire length (sign-off)      --                344,320 um       344,393 um
==============================  ================ ===============  ===============

.. figure:: img/z6_top.png
   :width: 90%

   Routed top of run Z6 (the flow's picture script).
