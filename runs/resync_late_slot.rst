Give-up whatever the parity, and the slot kept after a late slot start
======================================================================

After the give-up of stale slots, one upstream fault still stopped both
streams: after a framing error, or after a sample slot start dropped because
its estimates were lost, a slot B of three groups whose first RB had no slot
start, with its third group sent before its second group's last RB.  The
estimate input gave up a held slot only where the last sample slot start had
that slot's parity, and B had the other one, so it kept B's two groups while
the upstream waited for B's third group.

The mend (Interface, section Resynchronization; commits e853231 to 461e1c8)
gives up a held slot at its third group whatever the parity of the last
sample slot start, while the sample input drops.  It keeps the slot in two
cases only, where its sample slot start is still to come: after reset while
nothing was dropped and no slot start taken, and after the late sample slot
start of the slot given up last.  In the second case the kept slot is given
up once the sample input has started more RBs, from the late slot start on,
than the slot given up had estimate RBs.  That count stops a chain of
give-ups where every slot's third group comes before its slot start, and
still gives up a kept slot whose own first RB has no slot start.

How the rule was reached
------------------------

The first form (e853231, eaf9c26) gave up whatever the parity and, after a
late slot start, compared dropped group starts against the given-up slot's
estimate groups.  A probe of the model found two inputs that it kept for
good: a given-up slot whose dropped samples lacked a group start, and a kept
slot whose first RB had neither slot start nor group start.  Counting RBs by
their tlast beats (4c9d354) closed both.  A second probe found that an
upstream may hold the kept slot's first RB after its first beat until the
slot's third group is in, which in normal operation is harmless; the tlast
count then never counted that RB.  Commit 461e1c8 counts RBs at their first
beat.  The second probe also found the input that the Interface now states
as the one left: a given-up slot sent short of its estimate RBs, then a slot
without slot start.  It stands as a listed miss in the model's tests.

Bench
-----

Each new stimulus, written as a case of its own, was run on the RTL before
the mend (commit 14c2928) and on the mended RTL (commit 461e1c8, the RTL of
the closing run).  The watchdog ends a run after 20,000 cycles with no
transfer::

    stimulus                                          14c2928                       461e1c8
    fault after error                                 watchdog, s_est_tready low    pass
    fault after error, 16 beats                       watchdog                      pass
    fault after slot start error                      watchdog                      pass
    fault after slot start error, 16 beats            watchdog                      pass
    fault after reset                                 watchdog                      pass
    fault after bad slot start                        pass                          pass
    late slot start (and the three, four and mixed
      group forms, the faults after it, missing
      group start, without group start, first RB
      held)                                           MF data differ at beat 25     pass

The first five are the two failing cases of the fault and the variant after
a dropped sample slot start; fault after bad slot start had the dropped slot
start's parity on B, which the old rule already gave up.  The late slot start
stimuli fail on the old RTL because it delivers B, which the Interface now
gives up as the one more.  The RTL that counted group starts (eaf9c26) ends
missing group start and without group start in the watchdog, and the RTL
that counted tlast beats (4c9d354) ends first RB held in the watchdog.

The whole bench passes on the mended RTL, slot_resync with 36 stimuli after
its own (153,015 cycles).  The model's tests: 161 passed and 1 strict
expected failure, the listed miss.

Mutants
-------

``signoff run signoff/gme_top.toml --only lock,design,bench,coverage,mutants``
at commit a3b23a0 caught 29 of 30 mutants and 19 of 20 control mutants.  The
new survivor takes the restart away at a dropped sample slot start
(``!resync_match`` stuck at 0 in slot_dropped): the give-up now frees the
held slot in bad, 3 groups, the one stimulus that caught it before.  The
stimulus bad, sent again sends a slot's samples again after its bad slot
start, so that only the restart keeps them from pairing with the slot's held
estimates; slot_resync fails on it with the mutant built in.

Layout runs
-----------

The change adds two 16-bit counts, their comparison (registered, so that it
stays off the path from the give-up to the estimate restart and the
corner-turn flush) and a few flags to the top; the tile is unchanged.  The
top was built anew from synthesis in a copy of run J3's build folder, whose
tile was current.  Runs J4 (commit eaf9c26, the group count) and J5
(4c9d354, the tlast count) were stopped in detailed routing and after the
tree when the RTL changed; their trees gave ss setup +10.7 and +8.8 ps.  Run
J6 built the top from
synthesis at commit db88a2f, whose RTL, constraints and flow are those of
the closing commit::

    5_place           27,333 cells placed, 9,020 flops; wns -346.1 ps on the
                      scan_en and rst_n inputs before the tree, as in J3
    6_1_cts           top buffers BUFx10 L (register tree), BUFx12f L (tile tree)
                      ss setup +9.0 ps, ff hold +0.7 ps, 32,505 cells
    6_2_global_route  ss setup -31.2 ps, ff hold -0.8 ps
    6_3_eco           routed, extracted: ss setup -23.1 ps, ff hold -8.5 ps
                      9,161 cells added or resized, router violations 0
                      after repair: ss setup -20.5 ps, ff hold +12.8 ps
    6_4_hold          4 register tree levels swapped (skew predicted 67.0 ps),
                      4 cells swapped for setup: ss setup +9.0 ps, ff hold +12.8 ps

Closing run J6
--------------

J6 is ``make signoff SIGNOFF_RUN_ARGS=--record`` from a clean checkout of
commit c07f2ea with an empty HOME, in J6's build folder.  Every build step
was current, and every check ran at c07f2ea.  It took 45 minutes and ended
with ``signoff: 12 passed, 0 failed``::

    SIGNOFF PASS gme_tile: 27 passed
    SIGNOFF PASS gme_top: 29 passed
    setup/func/SS 0.004515 ns, s_sample_tdata[40] to sample_skid/entries[0].entry_word[40]$_DFF_P_/D
    hold/func/FF 0.012767 ns, collector/data[9]$_DFF_P_/QN to mf_queue/entries[36].entry_data[9]$_DFF_P_/D
    total 114.3 mW on the run test=workload, mode func, corner TT
    drop/VDD 1.1853 %, drop/VSS 1.364 %
    slew/func/TT 41.557 ps (at most 60)
    lines 685 of 685, branches 310 of 310; mutants 29 of 30, control 20 of 20

    clock_skew       67.1 ps        at most 100.0 ps   PASS  (arrivals 371.5 to 438.6 ps)
    tile_pins        8.8 ps         at most 15.0 ps    PASS
    skew_floor       67.1 ps        at most 69.1 ps    PASS  (tile floor 69.1 ps: tile skew 58.4 ps + tile pins 8.8 ps + 2.0 ps;
                                                              top flops 380.7 to 436.7 ps; tile flops 371.5 to 438.6 ps)
    chain hops 455 of 455 expected, worst hold 85.3 ps, 0 below 0 ps  PASS
    HIERARCHY PASS; SCAN SHIFT PASS (16 top chains, 4 tile chains); FOURSTATE PASS

The tile's figures equal run J3's (setup +24.2 ps, hold +5.32 ps, 9.85 mW).
Against J3 the top's setup is 1.5 ps lower (+4.52 against +6.03 ps) and its
hold at FF 7.6 ps higher; its synthesized cells fell from 26,591 to 26,373.
``make power-copies`` on J6's databases gave the eight tile copies
80.982 mW with their own activity (tile_0 9.852 mW, tile_2 10.198 mW), as
in J3.  The layout picture is ``runs/img/j6_top.png``.  Not run for J6: ``make
handoff`` and ``signoff run --release``.
