Give-up of stale slots and group slots freed at pairing
=======================================================

After the resynchronization repair, four upstream faults that keep the lead
rule still stopped both streams for good.  In three of them the estimate
input was in sync on a slot of three groups whose sample slot start had
passed, as a framing error, before a reset, or never as a slot start.  The
first two groups filled both group slots and could never pair, and the
upstream held the second group's last RB until the third group was in.  In the
fourth, a paired 3-RB group that the sample stream cut after RB 0 kept its
group slot, since its last RB loads only once the RB before it starts.  With
a group of one RB in the other group slot, the group after it could not be
taken, and the RB whose group start would end the short group with a framing
error waited for it.

The mend (Interface, section Resynchronization) has two parts.  While the
sample input drops, a beat that would open a third group without slot start
gives up the two groups held where the last sample slot start taken since
reset had their parity, or where none was taken and sample beats were
dropped.  A paired group frees its group slot once its first RB has begun to
load: the corner-turn loader takes the group's size, exponents and SRAM
halves with that load, and each load frees the SRAM half that it read.  The
first beat of an RB then goes into either half of its SRAM, and waits only
while both hold RBs not yet loaded.

Bench and model
---------------

The run slot_resync lays the four stimuli and two more after its own, each
after a reset (Verification, section Resynchronization).  Each of the four,
written as a case of its own, hangs the RTL of commit cbcc38f::

    resync_reset_three_groups          BENCH FAIL ... watchdog: no transfer for 20000 cycles, sample beat 82 of 206,
                                       estimate beat 1282 of 2560, ... s_est_tready 0
    resync_no_slot_start_three_groups  BENCH FAIL ... sample beat 90 of 310, estimate beat 1026 of 3328
    resync_error_after_three_groups    BENCH FAIL ... sample beat 73 of 197, estimate beat 1026 of 2304
    resync_short_group                 BENCH FAIL ... sample beat 33 of 149, estimate beat 770 of 1920

and each passes on the mended RTL.  A probe of 13 variants (paired groups of
3 and 4 RBs cut after 1 or 2, a group of one RB after them and groups of 1 to
4 RBs behind, slots of four groups after a reset, a framing error and a bad
parity) passed on the model and the bench.  A second probe of about 90
stimuli (clean slots of groups of 1 to 4 RBs after power-up, paired groups cut
short at every point, resets at ten points, bad slot-start parities, first
RBs without slot start) found that commit 14d13c8 gave up a clean slot of
three groups after power-up whose third group came before its slot-start
sample beat: the RTL took no account of the dropped sample beats that the
Interface and the model require.  Commit cd7eb63 mends that, the stimulus
clean, 3 groups now stands in slot_resync, and the probe's bench runs all
passed on the mended RTL (87 of 87).  The probe also showed the model's
outcome depending on the order of the two streams after a dropped slot start
with the next slot's parity, which the Interface now states.  It did not try
resets in test mode, output backpressure, gaps in the inputs, other seeds or
full 273-RB slots.

One fault is left: after a framing error, a slot of three groups whose first
RB has no slot start, with its third group sent before its second group's
last RB, stops both streams.  The estimate input then holds a slot of the
other parity than the last sample slot start, which it cannot tell from a
slot whose sample slot start is still to come (the stimulus slot start after
error, which must be kept).  The model's tests hold it as a listed miss.

``signoff run signoff/gme_top.toml --only lock,design,bench,coverage,mutants``
at commit cd7eb63 passed its bench, coverage and mutant items; the one
survivor is the write enable of corner-turn SRAM 1, as before.  A run at
commit 14d13c8 left a control mutant alive (the restart at a dropped sample
slot start turned off), which bad, 3 groups caught again once the give-up
needed dropped sample beats.

Closing attempt J2
------------------

J2 is ``make signoff SIGNOFF_RUN_ARGS=--record`` from a clean checkout of
commit 019a812 with an empty HOME.  Its build folder held the tile, built
from an empty folder (the checkout at cbcc38f to the tree stage, then at
commits whose tile inputs are the same), and the top placed at commit
cd7eb63, whose RTL, constraints and flow are those of 019a812; the top was
built from its tree stage on.  The tile's figures equal run Z6's to the last
digit (setup +24.2 ps, hold +5.32 ps, 9.85 mW).  The top's stages::

    6_1_cts           top buffers BUFx12f R (register tree), BUFx12f L (tile tree)
                      ss setup +9.5 ps, ff hold +3.1 ps, 32,694 cells
    6_2_global_route  ss setup -16.2 ps, ff hold -12.8 ps
    6_3_eco           routed, extracted: ss setup -8.6 ps, ff hold -11.7 ps
                      9,212 cells added or resized, router violations 0
    6_4_hold          63 clock leaves swapped, 9 cells for setup, 1 for hold:
                      ss setup +6.1 ps, ff hold +5.1 ps

Both levels gave SIGNOFF PASS (the top: setup +9.54 ps at SS, hold +5.13 ps
at FF, 114.44 mW), and ``make signoff`` ended with ``signoff: 11 passed, 1
failed``.  The top's targets missed the skew floor::

    clock_skew       69.1 ps        at most 100.0 ps   PASS  (arrivals 351.1 to 420.2 ps)
    tile_pins        5.9 ps         at most 15.0 ps    PASS
    skew_floor       69.1 ps        at most 66.3 ps    FAIL  (tile floor 66.3 ps: tile skew 58.4 ps + tile pins 5.9 ps + 2.0 ps;
                                                              top flops 351.1 to 413.0 ps; tile flops 355.9 to 420.2 ps)

The hold stage had found the top registers inside the tiles' range (top
376.7 to 440.5 ps, tiles 376.0 to 441.7 ps) and changed no level.  The
stage times core_clk behind the constraints' BUFx4 driver, and the targets
from an ideal edge.  On J2's final database the register tree and the tile
tree took that slew differently (the register tree's top buffer was the R
flavour, the tile tree's L): the top flops' earliest arrival less the tile
pins' earliest was 208.6 ps behind the BUFx4 and 204.4 ps behind a BUFx24
with no input transition, against 203.0 ps in the targets.  The tile pins,
5.9 ps apart against 9.0 ps in Z6, also lowered the floor.  The hold stage
now aligns the registers behind that BUFx24 (commit 35efd5b).  Trial A7 ran
the new hold stage and the final stage on a copy of J2's folder, and
``make targets-top`` passed: skew 64.3 ps at SS against a floor of 66.2 ps,
the top flops at 356.0 to 419.2 ps inside the tiles' 356.1 to 420.3 ps.

Closing run J3
--------------

J3 is ``make signoff SIGNOFF_RUN_ARGS=--record`` from a clean checkout of
commit 35efd5b with an empty HOME, in J2's build folder.  The tile, the top's
placement and the top's stages up to the repair stage were current; the top
was built from its hold stage on, and every check ran at 35efd5b.  The hold
stage, behind the BUFx24 edge::

    before     ss top 356.3 to 418.2, tiles 359.9 to 424.1, skew 67.8
    predicted  ss top 360.8 to 423.7, tiles 360.0 to 424.2, skew 64.2
    levels changed 4 (register tree levels of 1, 4, 16 and 201 buffers)
    after the swaps, timed again: ss setup +5.9 ps, ff hold +5.2 ps

``make signoff`` took 43 minutes and ended with ``signoff: 12 passed, 0
failed``::

    SIGNOFF PASS gme_tile: 27 passed
    SIGNOFF PASS gme_top: 29 passed
    setup/func/SS 0.00603 ns, s_sample_tuser[4] to sample_slot_taken$_SDFF_PN0_/D
    hold/func/FF 0.005202 ns, mf_queue/entries[22].entry_data[10]$_DFF_P_/QN to mf_queue/entries[20].entry_data[56]$_DFF_P_/SI
    total 114.4 mW on the run test=workload, mode func, corner TT
    drop/VDD 1.3871 %, drop/VSS 1.3654 %
    slew/func/TT 37.142 ps (at most 60)
    lines 652 of 652, branches 298 of 298; mutants 29 of 30, control 20 of 20

    clock_skew       64.3 ps        at most 100.0 ps   PASS  (arrivals 356.0 to 420.3 ps)
    tile_pins        5.9 ps         at most 15.0 ps    PASS
    skew_floor       64.3 ps        at most 66.2 ps    PASS  (top flops 356.0 to 419.2 ps; tile flops 356.1 to 420.3 ps)
    skew_cap         64.3 ps        at most 90.0 ps    PASS

The hierarchy check found no tile pin over 10 ps (gaps -4.04 to +2.94 ps at
SS setup, -1.34 to +2.41 ps at FF hold; chain hops hold +85.9 ps), both scan
shifts and the four-state run passed, and the tile's targets equal Z6's.
``make power-copies`` on J3's databases gave the eight tile copies with their
own activity 80.978 mW (tile_0 9.854 mW, tile_2 10.197 mW at most), as in
Z6.

==============================  ==============  ==============  ==============
Figure                          Z6              J2              J3
==============================  ==============  ==============  ==============
commit                          e9aaa56         019a812         35efd5b
top setup at SS (sign-off)      +5.78 ps        +9.54 ps        +6.03 ps
top hold at FF (sign-off)       +6.42 ps        +5.13 ps        +5.20 ps
top power at the workload       114.69 mW       114.44 mW       114.40 mW
top cell area                   6,098 um2       6,112 um2       6,112 um2
top cells, synthesized          26,184          26,591          26,591
top skew at SS, floor           68.6, 69.4 ps   69.1, 66.3 ps   64.3, 66.2 ps
tile pins at SS                 9.0 ps          5.9 ps          5.9 ps
clock slew at the flops, TT     56.2 ps         37.1 ps         37.1 ps
IR drop, VDD and VSS            1.19, 1.32%     1.39, 1.37%     1.39, 1.37%
make signoff                    12 passed       11 passed       12 passed
==============================  ==============  ==============  ==============

The clock slew at the flops fell from 56.2 ps in Z6 to 37.1 ps in J2 and J3,
with the same tree stage and a new tile build; it was not traced further
than the sign-off figure.  A CI run from a clean clone of 019a812,
whose build inputs are J3's but for the hold stage's driver, gave ``ci: 10
passed, 0 failed`` in 900 s.
