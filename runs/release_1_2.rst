Release 1.2, base revision
==========================

Release 1.2 builds both levels from RTL again.  It carries release 1.1's
ERRORS register in the RTL, reads ID as 0x474D4503, stretches every reset to
at least four cycles (Interface, section Reset), aligns the top's own
registers to the tiles' flop range, keeps the tile clock tree's
double-spacing rule on its two upper levels only, and writes the tile views
with VDD and VSS as pg_pin groups and a clock transition axis from 10 ps.
Run M6 built both levels from a clean checkout and signed them off with
every own check passing.  Run M7 signed off the release commit, which adds
the bench's saturation of the sample count (run B5), on M6's layout.

Reset runs (B3, B4)
-------------------

The bench run reset_pulse gives rst_n pulses of 1, 2 and 3 cycles, once while
idle and once in the middle of a 40-RE RB at full rate, in func and with
test_mode 1.  After each it offers a packet and a sample beat at the first
edge that tready allows, and then holds m_mf while all 40 credits are taken,
so a surplus credit overwrites a result in the MF FIFO.  The bench now takes
R1 as no earlier than A5 and moves every edge two earlier with test_mode 1.

Run B3 is ``signoff run signoff/gme_top.toml --only lock,design,bench`` with
release 1.1's reset block.  It failed (8 of 12 runs pass)::

    BENCH FAIL reset_pulse: cycle 952: port open at edge A5 of reset 0: s_sample_tready 1 s_est_tready 1 m_mf_tvalid 1 ...
    BENCH FAIL reset_pulse: cycle 956: m_mf beat 363: expected z layer 0 ... exponent 16, got z layer 3 I 112402 Q -14283 exponent 5
    fail run/test=reset: ... port open at edge A7 of reset 1
    fail run/test=errors: ... port open at edge A8 of reset 0
    fail run/test=saturation: ... port open at edge A9 of reset 0

The second line is the stale chain result of the design review's G1.  The
runs reset, errors and saturation have resets shorter than four cycles and
fall under the new rule.  Each of the 12 pulses, run alone in a case of its
own, also failed on the old block.

Run B4 is the same command with coverage and mutants on release 1.2's reset
block, which holds the synchronized reset low for at least four cycles
before its tree:

=========  ===================================================
Check      Result
=========  ===================================================
bench      15 of 15 items (12 runs), 30 s
coverage   100% of 579 lines, 100% of 260 branches
mutants    29 of 30, 20 of 20 in control logic (308 s)
=========  ===================================================

The surviving mutant is release 1.0's (corner-turn SRAM 1 write enable held
at 1).  A copy of the RTL whose sequencer starts with 41 credits fails
reset_pulse at every reset.  The four-state run passes with its 8 power-on
cycles (the stretcher has no reset of its own; 3 cycles fail, 4 pass).

At the time of B4 the bench did not drive ERRORS.sample_framing to 0xFFFF,
which stood in ``signoff/pending`` until run B5 below.

Sample count saturation (B5)
----------------------------

Each sample framing error drops both inputs up to the next slot start, so
every error needs a new slot on both inputs.  The Interface document lets the
sample input wait until the estimate group of the slot is complete, so a
case written beat by beat would need 128 estimate beats an error, about
8.4 million cycles for the count, against the 40 s that the sign-off bench
allows all runs together.

The case files now describe a repeated block: a run of sample lines and a
run of estimate lines offered together for a given number of rounds, with
waits that hold in every round (control word 18).  The saturation run repeats
a block of two slots, one of each parity, 32,767 times with Gram off.  Each
slot is a 1-RB estimate group, a slot-start RB of one beat and a beat beyond
the group, which is the error.  The testbench offers every estimate beat of
the group, but skips those still to come once the sample input has taken the
error beat, since the error drops them.  On the RTL of release 1.2 the
sample input takes both beats once the group has opened, so an error takes
three cycles.  ERRORS is read at 0xFFFFFFFE, at 0xFFFFFFFF and after one
more error, then a STATUS clear and a refused write leave it, and a reset in
the middle of 600 more errors on each input clears both counts.

Run B5 is ``signoff run signoff/gme_top.toml --only
lock,design,bench,coverage,mutants -j 4`` at the bench's commit 884173f::

    SUMMARY test=saturation cycles=267116 sample_beats=131725 est_beats=263940 mf_beats=20 responses=20 gram_beats=36 resets=2 lost_after_framing=0 est_beats_skipped=8230875 ...

=========================  ======================  ======================
Figure                     B4                      B5
=========================  ======================  ======================
saturation run, cycles     68,703                  267,116
all 12 runs, cycles        233,852                 432,265
RTL simulation (sign-off)  about 3.5 s             8.3 s
coverage                   100% and 100%           100% and 100%
mutants                    29 of 30, 20 of 20      29 of 30, 20 of 20
=========================  ======================  ======================

None of the 50 drawn mutants lies in the counts.  Two copies of the RTL with
a faulty sample count, one that holds at 0xFFFE and one that wraps, each fail
the saturation run (the first with ``expected ... data 0xffffffff ..., got
... data 0xfffffffe``), and the bench before this change passes both.  The
model's tests now take about 40 s (5 s before), most of it in modelling the
block's 8.4 million estimate beats, all of which the model takes in full.

Working build D1
----------------

Run D1 is a working build of the tile and the top in one build folder from
commits 5714156 to bffbbe0, with the reset fix, the top's new alignment and
the route rule, and with the tile views of release 1.1's form (the pg_pin
views came later).  It was not a clean checkout and ran beside other work.
Figures are from the flow's reports and from ``make targets-top`` on the
final databases.

The tile came out as in run M5: setup +17.5 ps at SS, hold +20.9 ps at SS,
skew 56.6 ps in the flow's report.  From an undriven pin at 20 ps (SS) its
flops arrive at 184.4 to 257.8 ps, mean 221.2 ps, and at 12 ps (FF) at
112.3 to 156.2 ps.

The top placed at -314 ps on the tile's clock tree views (scan_en of tile
0), which the clock tree stage repaired on the final views.  Its tree report
estimated the top's registers inside the tiles' range at SS::

    corner top flops         tile flops        tile pins     inside by     top skew
    ss       385.4   453.0    381.9   461.6  197.5 203.8    3.5   8.6     79.7 (floor 79.7)
    ff       223.3   273.0    230.0   277.7  117.7 121.5   -6.7   4.7     54.4 (floor 47.7)

Global routing had no overflow, detailed routing ended with 0 violations,
and the repair stage and the hold stage ended at setup +5.5 ps at SS and
hold +5.0 ps at FF (flow's extraction).  The targets script on the final
top:

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - D1
     - M5 (release 1.1)
   * - Top skew at SS, FF
     - 100 ps; G2 at most tile skew + pins + 2 ps and 90 ps
     - 117.4 ps (floor 94.2), 89.8 ps
     - 96.0 ps, 57.4 ps
   * - Top registers, tile flops at SS
     - inside the tiles' range
     - 342.3 to 409.0 ps, 367.6 to 459.8 ps
     - --
   * - Tile pins at SS, FF (after swaps)
     - 15 ps
     - 18.8 ps, 19.6 ps
     - 11.7 ps, 10.5 ps
   * - Tile pins before the swaps, SS and FF
     - N2: 14.4 ps, 11.1 ps
     - 33.9 ps, 27.4 ps
     - --
   * - Clock insertion at SS
     - 600 ps
     - 459.8 ps
     - 440.6 ps
   * - Setup at SS, hold at FF (flow)
     - met
     - +5.5 ps, +5.0 ps
     - --

Both clock changes missed on the routed top.  The top's registers ended
25 ps early of the tiles' range, where the tree stage had centred them on
estimated wires: the drift from estimate to routes that earlier runs showed
(the top registers stuck out early by 2.3 to 10.9 ps in runs M2, M4 and M5)
is larger with the new centring, and the old alignment at 75 ps had put the
registers about 11 ps later by chance.  The tile pins came out 33.9 ps apart
before any swap, although the tree stage estimated them 6.3 ps apart: tiles
2 and 3 arrive about 11 ps early and tiles 6 and 7 about 15 ps late.  The
rule on the tile tree's upper levels alone did not repeat run N2's spread on
this placement.  The next work is to balance both on the routed clock wires,
in the hold stage, where the tile pin balance already swaps flavours on the
extracted routes; the top's alignment can be corrected there by the flavour
of the register tree's upper buffers.

Not run on D1: sign-off, the hierarchy comparison, scan shift and the
four-state run on its netlist.  The repair trial of the design review's G3
(the repair in a session thrown away, its cells applied to the routed
database and routed alone) has not been made.

.. image:: img/top_d1.png
   :width: 600

Clock balance on the routed top
-------------------------------

D1 showed two drifts from the clock tree stage's estimate to the routes:
the tile pins spread (6.3 ps estimated, 33.9 ps routed) and the top
registers came out early of the tiles' flop range (25 ps).  Both are now
corrected on the routed wires by threshold flavour, which moves no wire
(``flow/gme_top/clock_balance.tcl``).  The tile pin balance of the hold
stage is unchanged in method, but the top now loads SLVT (kept out of
synthesis and repair), so a buffer can be made faster as well as slower.
The new alignment gives each equal level of the register tree (trunk, taps,
groups, and the delay cells at one depth), and the tile tree's root, one
flavour.  Each level is timed in each flavour at SS and FF, and the set is
chosen that keeps the top registers inside the tiles' range at SS first,
then at FF, then nearest the middle at SS.  Both steps run in the repair
stage on the extracted routes before its repair, so that the repair sees
the final clock, and again in the hold stage on the final routes.

A scratch run on the placed top of M6 with estimated wires, before the
closing run, gave predicted and timed ranges within 0.3 ps of each other.

Closing run M6
--------------

Run M6 is ``make signoff SIGNOFF_RUN_ARGS=--record`` in a clean clone at
commit 9c0f93e, with its build folder under /var/cache.  The build steps of
the tile and the top's placement had run first in that folder by the same
make targets (``signoff-build-tile-cts``, then ``signoff-build-tile`` beside
``signoff-build-top-place``) at commits 0862150 to a5c9bf4, whose tile and
placement inputs equal those of 9c0f93e, and ``make signoff`` found them up
to date.  It built the top from the clock tree on, signed off both levels
and ran the own checks.  No other build or trial ran beside it (the
scratch run above ran during the build steps before it).  It ended::

    signoff: 12 passed, 0 failed

The build steps before it took 65 min and ``make signoff`` 101 min (6,089 s),
166 min in all.

The top's clock on the routes, from the repair stage's report (tile pins
early and late at SS and FF, without derates)::

    spread before: ss 24.7 ps, ff 20.4 ps
    spread after:  ss 10.9 ps, ff 11.6 ps (expected 11.66 ps at the worse corner)
    before    ss top 369.1 to 445.7, tiles 382.1 to 466.4, skew 97.3; ff top 223.9 to 273.9, tiles 236.3 to 292.1, skew 68.2
    after     ss top 401.0 to 475.8, tiles 393.7 to 479.1, skew 85.4; ff top 237.9 to 287.3, tiles 239.9 to 296.0, skew 58.1
    levels changed 10

and from the hold stage's, after the repair stage's new route::

    spread before: ss 10.6 ps, ff 14.9 ps
    spread after:  ss 14.4 ps, ff 13.9 ps (expected 14.21 ps at the worse corner)
    after     ss top 402.8 to 480.3, tiles 393.3 to 481.1, skew 87.8; ff top 237.7 to 289.3, tiles 239.9 to 297.9, skew 60.2

The tile pin balance minimizes the spread at the worse corner only, so the
hold stage traded 3.8 ps at SS for 1.0 ps at FF.  That is a weakness of its
objective, left as it is in this release.  The targets script on the final
top, with its own extraction:

.. code-block:: text

    clock_skew       86.5 ps        at most 100.0 ps   PASS  (arrivals 370.6 to 457.1 ps)
    tile_pins        13.1 ps        at most 15.0 ps    PASS  (8 tile clock pins at 186.1 to 199.2 ps, slew up to 20.8 ps)
    skew_tile_floor  86.5 ps        at most 88.5 ps    PASS  (tile skew 73.4 ps + tile pins 13.1 ps + 2.0 ps; top flops 379.6 to 455.7 ps, tile flops 370.6 to 457.1 ps)
    skew_cap         86.5 ps        at most 90.0 ps    PASS
    clock_skew       60.3 ps        at most 100.0 ps   PASS  (arrivals 229.2 to 289.5 ps)     [FF]
    tile_pins        13.6 ps        at most 15.0 ps    PASS  (8 tile clock pins at 119.4 to 133.0 ps)     [FF]

At FF the top registers start 2.5 ps before the tiles' range (229.2 against
231.7 ps), so the FF skew is 0.5 ps above its floor of 59.8 ps.  The floor
and the cap are judged at SS.

Against release 1.1's closing run:

==============================  ===================  ===================
Figure                          M5, release 1.1      M6, release 1.2
==============================  ===================  ===================
Setup at SS (sign-off)          tile +17.5, top      tile +18.7, top
                                +8.75 ps             +11.2 ps
Hold at FF, top at TT           tile +3.78, top      tile +3.55, top
                                +5.16 ps; +12.7 ps   +5.11 ps; +14.3 ps
Top skew at SS, FF              96.0 ps, 57.4 ps     86.5 ps, 60.3 ps
Tile pins at SS, FF             11.7 ps, 10.5 ps     13.1 ps, 13.6 ps
Top insertion at SS             440.6 ps             457.1 ps
Hierarchy worst, SS setup and   -5.42 ps, +4.13 ps   -6.32 ps, +3.78 ps
FF hold (0 of 2,788 over 10)
Chain hops, hold at FF          +86.4 ps             +79.8 ps
IR drop, VDD and VSS            1.82%, 1.68%         1.82%, 1.68%
Power at the workload           142.52 mW            142.90 mW
Top cells, synthesized, placed  24,011, 30,541       24,027, 30,738
Top cell area                   4,939 um2            4,987 um2
Top SLVT share                  0.0%                 0.8% (247 clock cells)
Top scan chains                 2,247 to 2,280       2,250 to 2,251
Build and sign-off time         4 h 02 min, 73 min   65 min build steps,
                                ECO, 166 min         then 101 min
                                sign-off steps       make signoff
==============================  ===================  ===================

The IR analysis takes each of the six fakeram_256x64 instances at 5.82 mW:
2.82 mW from its typical Liberty at the workload and the 3 mW that the
top's limits add to each instance (macro_mw), 34.9 mW of the 142.90 mW.
The worst drop is at corner_turn/srams[0] (VDD, 12.8 mV) and
gram_buffer/srams[1] (VSS, 11.8 mV).

Own checks of M6 (step logs in ``build/signoff_steps``): targets of the tile
(252.6 ps and 73.5 ps at SS, 154.8 ps and 44.3 ps at FF, utilization 58.8%,
chain hop 2) and of the top as above, channels 4.32 um; hierarchy on the
new views, 0 of 2,788 tile pins over 10 ps (mean gaps +1.27 ps and -0.22
ps), chain hops 455 of 455; four-state, 3,773 cycles; scan shift of the
tile's 4 chains and of the top's 16 chains (4,598 cycles at 100 MHz).

Release runs.  ``signoff run --release`` on gme_tile and on gme_top, each
with an output folder of its own, ran after ``make signoff`` in the same
folder at commit 3a4dbc0, whose flow inputs are those of 9c0f93e (it adds
the record's figures and removes the two pending rows that M6 met).  Both
ended in SIGNOFF PASS (gme_tile 28 checks, gme_top 30).  ``make handoff``
then wrote 27 files, with the black box's 351 pins equal to those of the
LEF and of each Liberty view.

CI (``.ci/run``, which calls ``make ci``) in a fresh clone at commit a2c2d52
with an empty HOME: ``ci: 10 passed, 0 failed`` in 1,112 s.

.. image:: img/top_final_m6.png
   :width: 600

.. image:: img/tile_final_m6.png
   :width: 200

Repair trial E2 (design review G3)
----------------------------------

Run E2 tried routing only the repaired nets on a copy of M6's routed top,
with ``make top-repair-trial TRIAL_SOURCE=<M6's build folder>`` (scripts in
``flow/gme_top/repair_trial``, output in ``build/gme_top_trial``, 8
threads), after M6 had ended and with nothing else on the machine.  The
routed top, the final tile views and the tile's clock figures were copied
into the trial's folder first.  Five sessions ran in turn:

==========  ==================================================================
Session     What it does
==========  ==================================================================
repair      the repair stage's commands up to its legalization, clock tree
            swaps included; writes the change list and no database
patch       the list on the routed top with its wires: clock swaps, then
            ``global_route -start_incremental``, new cells at their recorded
            places (the rest locked), the wires of the 1,256 nets whose pins
            changed removed, ``-end_incremental``
route       ``detailed_route`` alone, no repair command
base        the routed top with the clock swaps only, extracted as the repair
            stage extracts, and the worst FF hold path of every register
            input, rise and fall apart
result      the routed trial, extracted, timed on the base's paths
==========  ==================================================================

The repair session repeated M6's repair stage exactly: the same slack before
repair, 458 clock tree swaps and 631 cells added or resized (627 hold
buffers, 2 cells sized up and 2 of another threshold)::

    change list: clock 458, net 627, resize 4, cell 627, rewire 628
    new cells moved by legalization 0 of 627
    nets with changed pins 1256

The first patch applied the clock swaps after the incremental router had
started.  The router took them for changes and removed the wires of the
swapped buffers' nets, so the route gave new wires to 275 untouched clock
nets (334 neighbours in all).  The patch now swaps them before the router
starts, and only the nets of the 2 threshold swaps of the repair lose their
wires besides the changed nets.  The figures below are from that second
patch.

DRT-1231.  Each route stopped in its third pass, at a pin of a net that the
patch did not touch::

    [INFO DRT-0199]   Number of violations = 1104.
    [INFO DRT-0199]   Number of violations = 121.
    [ERROR DRT-1231] Pin mf_queue/entries\[8\].entry_data\[24\]$_DFF_P_/SE does not have access point

Its cause was looked for on copies before any work-round:

- V5's commands (``make top-repair-trial-base-route``, one pass of
  detailed routing on the copy of M6's routed top with nothing changed)
  ended with 0 violations and no stop, in 368 s.  Unlike release 1.1's
  rebuilt top, this database does not stop a route by itself.
- A second route of the same patched database, in a session of its own,
  stopped at the same pin in the same pass with the same counts, so the stop
  repeats on one database.
- The router's report after the second pass holds one violation on that
  pin's net, scan_enable_leaf_154_net: a short on M2 at (453.13, 27.04) um
  with net10479, the output of a new hold buffer 1.9 um from the pin.  The
  third pass routes that untouched net again to clear the short, and stops
  on its pin.
- The pin had its access point when the router computed pin access
  (``#stdCellPinNoAp = 0``), and a fresh ``pin_access`` on the copy gives
  the same one, at the west end of the 1.04 um SE pin (455.013, 26.505 um,
  M1).

So the stop comes from an untouched net that the router rips up next to a
new cell, as in release 1.1 on the SE pin of another MF queue register.
Why the router then finds no access point for the pin was not found.  The
route then ran with release 1.1's work-round, the wires of
scan_enable_leaf_154_net removed first (``TRIAL_NO_ACCESS``)::

    nets changed 1256
    nets without access 1 scan_enable_leaf_154_net
    nets with new wires 1324, of which neighbours 67
    detailed routing 11.4 minutes
    router violations 0
    unrouted nets 0

Arrivals.  The FF data arrival is compared on the same path in both
databases: the base's worst path of each register input and transition,
and in the trial the path from the same startpoint through the same
launching pin.  Paths that cross a changed cell or net in either database
are left out.  Comparing each input's worst path alone read moves of up to
24.7 ps that were a change of the worst path, not of an arrival: the rise
and fall checks of an SE pin lie 0.0004 ps of slack apart and their
arrivals 7 ps apart.  The result (``5_arrivals.rpt``)::

    register input transitions in the base 52318, compared 49629 at 24821 inputs, crossing a changed cell or net 2637
    FF arrival moves -2.549 to +4.093 ps, largest 4.093 ps, 16031 at 1 ps or more, 3116 at 2 ps or more at 1775 inputs
      port       15981 compared, largest 4.093 ps, 3114 at 2 ps or more
      register   33648 compared, largest 2.549 ps, 2 at 2 ps or more
       -2.549  mf_queue/entries[17].entry_data[4]$_DFF_P_/SI rise  register  from mf_queue/entries[12].entry_data[32]$_DFF_P_/QN  298.048 -> 295.499  launch -1.726
    arrival figure FAIL: every compared arrival moved less than 2 ps

3,114 of the 3,116 transitions over the limit start at an input port.  The
flow's constraints count input delays from the register nearest the mean
clock arrival, and the mean moved by 0.10 ps at SS and 0.07 ps at FF, enough
to change that register from tiles[0].feed_stage/slot_data[2] to
event_queue/kind[7].  Every port path then arrives 1.74 ps later at FF.
The registers on scan_enable_leaf_154_net, whose wires the work-round
replaced, add up to 2.35 ps to that (largest +4.09 ps).  Paths from a
register or a tile moved by at most 2.55 ps, and only the two transitions of
one scan input reached 2 ps, launched by a register whose output came
1.73 ps earlier, a move that was not traced further.  The median launch move of register paths was
+0.07 ps.

``make top-repair-trial-flow`` timed M6's own repair stage result
(``6_3_eco.odb``, the whole top routed again after the same repair) on the
same paths: moves of -30.0 to +24.0 ps, 31,592 transitions at 2 ps or more,
register paths up to 19.5 ps (16,155 at 2 ps or more).

===============================  ======================  ======================
Figure                           M6 repair stage         E2
===============================  ======================  ======================
Cells added or resized           631                     631 (the same list)
Nets routed                      the whole top           1,256 changed and 1
                                                         work-round net; 1,324
                                                         with new wires
Router violations                0                       0
Setup at SS (flow extraction)    +9.8 ps                 +11.8 ps
Hold at SS, at FF                +20.5 ps, +4.7 ps       +24.1 ps, +6.9 ps
FF arrival moves, all compared   -30.0 to +24.0 ps       -2.55 to +4.09 ps
Register paths at 2 ps or more   16,155 of 33,648        2 of 33,648
Port paths at 2 ps or more       15,437 of 15,981        3,114 of 15,981
Time                             27.5 min at 10 threads  16.3 min at 8 threads
                                 (one session)           (repair 243 s, patch
                                                         33 s, route 695 s),
                                                         25.6 min with the
                                                         stopped route (561 s)
===============================  ======================  ======================

The trial misses the figure, so the flow keeps the whole-top route after
repair and the hold stage after it.  Most of the miss is the port reference,
which the trial does not control; on register paths the trial moved arrivals
a tenth as far as the whole-top route.  The figure sessions took 66 s for
the base and 1,915 s for the result, which times 49,629 paths one by one.

Not run or not checked: the hold stage on the trial's result, sign-off, the
TT corner and shift mode, and another repair than M6's.  The kit's LEF has
no antenna rules, so the antenna check found nothing by construction.  The
first patch's route and figures (setup +12.2 ps, hold +7.2 ps at FF,
largest register path move 2.69 ps) are superseded by the second.  The
diagnosis sessions (the repeated route, about 10 min, and ``pin_access``,
about 5 min) ran by hand on copies in the trial's folder.

Closing run M7
--------------

Commit 9ed98e1 adds run B5's bench and cases to run M6's commit and empties
``signoff/pending``; no RTL, constraint or flow file differs from 9c0f93e.
Run M7 is ``make signoff SIGNOFF_RUN_ARGS=--record`` at that commit, in the
clean clone and build folder of run M6, with an empty HOME.  Every build step
found its inputs unchanged and stayed as M6 left it, and every sign-off step
and own check ran again.  Release 1.1's rebuild (run L1 below) ran beside
it.  It ended::

    SIGNOFF PASS gme_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gme_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    signoff: 12 passed, 0 failed

``make signoff`` took 58 min (04:22 to 05:20): 12 min for the tile's
sign-off, then the lanes, in which the top's sign-off took 33 min, the
hierarchy comparison 36 min and the top's scan shift 45 min.  Every figure equals run M6's: setup
+18.7 ps (tile) and +11.2 ps (top) at SS, hold +3.55 ps and +5.11 ps at FF,
142.9 mW, top skew 86.5 ps at SS against the floor of 88.5 ps, tile pins
13.1 ps and 13.6 ps, hierarchy worst -6.32 ps and +3.78 ps with 0 of 2,788
pins over 10 ps, chain hops +79.82 ps, and scan shift through all 16 top
chains (7,825 flops) and the tile's 4.  ``--record`` wrote the same figures
to ``runs/signoff.csv``, which therefore did not change.  The top's bench
item ran the 12 runs with the saturation run of B5 (coverage and mutants
29 of 30 and 20 of 20, the survivor as in B4).

CI (``.ci/run``) in a fresh clone at commit 0ef00ec, which differs from
9ed98e1 only in records, with an empty HOME and runs L1 and the release
runs beside it: ``ci: 10 passed, 0 failed`` in 20 min 54 s.

Release runs on M7's build, at commit 0ef00ec (records only beyond
9ed98e1), each with an output folder of its own::

    signoff run signoff/gme_tile.toml --release -j 4    SIGNOFF PASS gme_tile: 28 passed (record 17 of 17)
    signoff run signoff/gme_top.toml --release -j 6     SIGNOFF PASS gme_top: 30 passed (record 19 of 19)

``make handoff`` then wrote release 1.2's 27 files in 41 s, with the views
check passing (black box, LEF and the three Liberty views agree; clock axis
from 10 ps).

Release 1.1 rebuilt from its commit (L1)
----------------------------------------

Run L1 rebuilt release 1.1, and with it release 1.0, as the README says for
old releases (design review G4): ``git clone`` of the repository into a
folder under /var/cache, ``git checkout f287bf4`` and ``make signoff``, with
an empty HOME and no lock folder beside the clone.  It ran beside runs M7
and the release runs.  Every configuration's lock check reported N/A, since
there was no lock to compare with.

Release 1.0's tile and top, rebuilt from RTL, signed off with run M4's
figures (tile +18.7 ps and +3.55 ps; top +12.0 ps setup at SS and +5.47 ps
hold at FF, 142.49 mW), where run M5's build had given +17.5 ps and +3.78 ps
on the tile and +9.26 ps on the top.  The ECO on that top removed 163 old
cells, as in run X1 on M4's top, while the committed [frozen] table lists
the 165 of run M5's build, so the first ``make signoff`` stopped at
``eco-frozen-check``::

    < # 165 removed cells, 32 new clock sinks or buffers, 0 clock buffers of another flavour
    > # 163 removed cells, 32 new clock sinks or buffers, 0 clock buffers of another flavour
    the ECO's changes differ from signoff/gme_top_eco_frozen.toml

The difference is in the names of removed repair buffers only (for example
configuration.place2554 against configuration.place2559), which follow the
rebuilt top, as release 1.1's README states under its open items.  The lanes
were stopped, the table was written from the build by ``make
eco-frozen-table`` (a change to the clone's copy of
``signoff/gme_top_eco_frozen.toml``, not committed), and ``make signoff``
ran again in the same folder, where every build step was up to date.
DRT-1231 did not stop any route of this build.

=============================  ==================  ==================
Figure                         Release 1.1, M5     Release 1.1, L1
=============================  ==================  ==================
Setup at SS, hold at FF        +8.75 ps, +5.16 ps  +8.98 ps, +5.15 ps
Top skew, tile pins at SS      96.0 ps, 11.7 ps    88.7 ps, 12.9 ps
Power at the workload          142.52 mW           142.56 mW
Removed cells (frozen)         165                 163
=============================  ==================  ==================

The second ``make signoff`` ended::

    SIGNOFF PASS gme_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS gme_top_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
    signoff: 15 passed, 0 failed

with eco-base-check passing (release 1.0's top within run M4's record), the
hierarchy comparison on the patched top at 0 of 2,788 pins over 10 ps (worst
-6.07 ps and +4.47 ps), and scan shift through all 16 chains of the patched
top.  The first ``make signoff`` took 3 h 04 min up to the stop, the second
89 min.  Release 1.0 was not rebuilt from its own commit 1e2e091 in this
session; L1 rebuilt it from f287bf4, whose RTL, constraints and flow of
both levels are those of 1e2e091 (its sign-off configuration of the top is
split into an included file).  A rebuild of release 1.1 is thus not complete from its commit
alone whenever the rebuilt top differs from run M5's: the [frozen] table
has to be written from the build first.
