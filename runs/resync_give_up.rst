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
