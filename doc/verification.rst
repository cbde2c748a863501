Verification
============

The design is verified against the Interface and Tile interface documents by
a bit-exact reference model, three self-checking testbenches written from those
documents, and the sign-off command's coverage, mutant, gate-level and
equivalence checks.  The figures below name the run that gave them (see the
run table in ``runs/index.rst``).

Reference model
---------------

``model/gme_model.py`` computes G and z, the output beat formats, the
configuration registers and responses, the STATUS bits, partial REs, the
pairing of sample RBs with estimate groups, framing errors and
resynchronization.  It holds the two group slots, the halves of the
corner-turn SRAMs and the two-beat input buffer of the estimate input, so
that the case generator finds stimuli on which the two inputs wait for each
other.  It also gives the tile's step
schedule at 6, 7 and 8 lanes and the cycles of an RB (8 N + 36, 10 N + 72 and
11 N + 72).  Its pytest suite (``model/tests``, 162 tests) checks
hand-computed cases, the three lane schedules against one another, that each
resynchronization stimulus resumes at the slot it names, and that the
committed cases in ``tests/cases/`` are what ``model/make_cases.py`` writes.
One of the tests is a strict expected failure, kept as a listed miss
(section Resynchronization).

Top-level testbench
-------------------

``tb/gme_top_tb.sv`` drives gme_top from the cases of ``tests/cases/`` and
compares every output beat with the model's.  It also checks the AXI4-Stream
rules at both outputs, that no control output is unknown after reset, and
the reset edges of the Interface document (transfers at A1 to A3, none from
A4 to R5, the first at R6, with R1 never before A5 and every edge two earlier
with test_mode 1).  The tile is tested where it stands, in all eight
copies.

=============  ==============================================================
Run            Purpose
=============  ==============================================================
workload       Sustained traffic of 144-RE RBs; gives the throughput figures
               and the activity for power
backpressure   Random and long stalls on both outputs, gaps on both inputs
config         Every register, RW1C, read-only and unknown addresses, packets
               without tlast or inside an RB, mask and Gram-enable changes
               (review case R2)
late           Estimates after the lead rule allows (R7), results only
reset          Three resets in mid-traffic, the reset edges, a read right after
               release (R3, S2, S3)
framing        An RB of 13 beats, packets inside an RB and inside an RE, every
               framing error, flushes with responses queued (R4, S4)
slot           A 273-RB slot ending in a 1-RB group, then the next slot (R1)
slot_resync    A reset and a framing error in the last group of a slot after
               the next slot's first group was delivered (S1), then
               thirty-six resynchronization stimuli, each after a reset
               (section Resynchronization)
extremes       Operands at -128, +127 and mixed, all masks (exact 24-bit sums)
=============  ==============================================================

The workload run measured 9,504 cycles for 1,152 REs and 8 RBs, a ratio of
1.0000 against 8 cycles an RE and 36 an RB (limit 1.01).

Release 1.1
-----------

Release 1.1 adds the ERRORS register (Interface, Registers).  In release 1.1
(commit f287bf4) its model, bench and cases are part of the change in ``eco/release_1_1.patch``, which
make applies to a copy of the sources under ``build/gme_top_eco/source``; the
sign-off configuration ``gme_top_eco`` runs the bench, coverage and mutants
on that copy.  The bench reads its cases from the tree that holds it, so the
copy reads its own.  ERRORS reads are added to the config, reset, framing and
slot_resync cases, every expected ID reads 0x474D4502, and config ends with
two refused writes to 0x7 between reads of all eight registers.  Two runs are
new:

=============  ==============================================================
Run            Purpose
=============  ==============================================================
errors         Sample framing errors read right after the bad beat, one
               followed at once by a STATUS clear; estimate framing errors
               with the STATUS bit set and cleared; refused writes to 0x7
               between reads of every register (review case F5); a read of
               ERRORS, and a STATUS clear, offered against an estimate
               framing error from 3 cycles before to 3 after; framing errors
               on both inputs from 30 cycles apart to the same edge, each
               followed by a reset; an estimate framing error while m_mf is
               held and the response queue is full
saturation     65,540 estimate framing errors, read at 0xFFFE and 0xFFFF, a
               sample error on top (0xFFFF0001), a STATUS clear and a refused
               write to 0x7, a reset in the middle of 600 more, then counting
               from 0 again
=============  ==============================================================

Where the order of two events at the ports is free, the model gives the
response for each order (estimate first, sample first, both at one edge), and
the bench accepts any of them as long as every response after one race agrees
on the same order.  The bench with these runs fails on the release 1.0 RTL in
7 of its 11 runs (the ID, and ERRORS reads answered with status 2).  In the
sign-offs of runs X1 and M5 the patched bench passed all 11 runs, with 100% of lines
and 99.6% of branches covered and 29 of 30 mutants and 20 of 20 control
mutants caught, the figures of release 1.0; the uncovered branch and the
surviving mutant are those of release 1.0 below.

Two weaknesses are known.  The sample count is not driven to 0xFFFF by the
bench, since a sample framing error takes a whole estimate group, about
8.4 million cycles in all; its saturation is checked by the model's tests
only, so a mutant that stops only the sample count from saturating would not
be caught.  The bench also found a fault of release 1.0 that release 1.1
keeps: an rst_n pulse of one cycle while the ports are idle raises both
tready outputs at edge A5, where the Interface document (section Reset) has
them low from A4 to R5, and a packet taken at A5 is never answered.  The
reset run passes only because its one-cycle pulse comes while traffic has
closed the ports.  Release 1.2 fixes this, and its run reset_pulse holds the
case (below).

Release 1.2
-----------

Release 1.2 makes every reset act as one of at least four cycles (Interface,
section Reset).  The bench now takes R1 as edge A5 when rst_n rises earlier,
and with test_mode 1 it moves every reset edge two earlier, so the ports must
be closed from A2 to R3.  Both treadys must be high at R6 (R4 with test_mode 1)
whether or not a beat is offered.  After a reset that finds the ports idle,
both treadys must also be high at every edge up to A3 (A1), so that the ports
close neither early nor late.  A reset given in full traffic must find the
sample input and m_mf moving at each of the 32 edges before the ports close.
The chain is then never empty, so tile 7 still sends a result at the edge
where the top's units first take their reset (A5, or A3 with test_mode 1).
A case can set test_mode for each reset and hold m_mf_tready low for a given
number of cycles after it.  One run is new:

=============  ==============================================================
Run            Purpose
=============  ==============================================================
reset_pulse    rst_n pulses of 1, 2 and 3 cycles, in func and with test_mode
               1, each once while idle and once in the middle of a 40-RE RB at
               full rate (review case G1); after each, a packet and a sample
               beat offered at the first edge that tready allows, beside the
               next slot's first estimate beat, and m_mf held while a
               response and 5 REs take all 40 credits
=============  ==============================================================

The bench reaches only the ports, so the sequencer's credit count is checked
where a surplus would show.  The mask write that follows the 5 REs waits for a
credit while m_mf is held, so one credit too many would push it into the full
MF FIFO over the oldest result.  A copy of the RTL whose sequencer starts with
41 credits fails reset_pulse at every reset in this way, and also fails
backpressure and errors.

On release 1.1's RTL four runs fail, each at its first reset shorter than
four cycles: reset, errors, saturation and reset_pulse.  Each of the twelve
pulses of reset_pulse, made into a case of its own by the same generator,
fails there alone and passes on release 1.2's RTL:

===========  ========  ====================================================
Pulse        Traffic   First failure on release 1.1's RTL
===========  ========  ====================================================
1, func      full      port open at A5 with a result taken, then a layer of
                       the cut RE on m_mf at A9 (G1's stale chain result)
1, func      idle      both treadys high at A5 and at A7 to A9, and the
                       packet taken at A5 is never answered
1, test      full      port open at A3 with a result taken, then a layer
                       of the cut RE on m_mf at A7
1, test      idle      both treadys high at A3 and at A5 to A7
2, func      both      both treadys high at A8 and A9
2, test      both      both treadys high at A6 and A7
3, func      both      both treadys high at A9
3, test      both      both treadys high at A7
===========  ========  ====================================================

The saturation run drives the sample count of ERRORS to 0xFFFF, as the plan
of release 1.2 asks, and reads it at 0xFFFE, at the limit and after one more
error, with the estimate count in the same words.  Each sample framing error
drops both inputs to the next slot start, so each needs a new slot on both
inputs: the slot-start beat of a 1-RB estimate group, a slot-start RB of one
beat and a beat beyond the group.  The Interface document lets the sample
input wait until the group is complete, which would cost 128 estimate beats
an error, about 8.4 million cycles in all.  The run offers every beat of each
group, but a repeated block of the case files skips the beats still to come
once the sample input has taken the error, which drops them (see the
description of the case files in ``tests/cases/``).  The RTL takes both
sample beats once the group has opened, so an error takes three cycles.  With
Gram off, the RBs give no output.

With release 1.2's RTL every run passes.  ``signoff run signoff/gme_top.toml
--only lock,design,bench,coverage,mutants`` gave:

====================  ===============================================
Check                 Result
====================  ===============================================
bench                 12 of 12 runs pass, 30 s with the build
coverage              100% of 579 lines, 100% of 260 branches
mutants               29 of 30, and 20 of 20 in control logic
====================  ===============================================

The surviving mutant is the one of release 1.0 (section Coverage and
mutants).  Alone, reset_pulse takes 15,118 cycles and about 0.5 s, and the
twelve runs together about 7 s.  The reset stretcher's registers have no
reset, and the four-state run's 8 cycles of rst_n low at power-on clear them
(4 would do, 3 leave the sidebands unknown), so that run passes unchanged.

Resynchronization
-----------------

The model resynchronizes in port order, judging each sample beat as it is
taken.  A sample slot start that is dropped while the sample input is out of
sync restarts the estimate input and frees both group slots.  A slot-start
estimate beat that is offered, or waits in the input buffer, when a sample
slot-start beat is taken belongs to that sample beat's slot or an earlier
one, so it is skipped with the rest of its slot if that sample beat is
dropped or is a framing error.  While the sample input is out of sync, a
slot-start estimate beat that finds the estimate input in sync relocks it:
both group slots are freed, whether or not one is free, and the beat opens a
group.  The sample slot start of the slot held has then passed, so its
groups would never pair.  While the sample input is out of sync, a beat that
would open a third group without slot start gives up the two groups held,
unless no sample beat was dropped and no sample slot start taken since
reset, or the slot follows the late slot start of the slot given up last.
From that late slot start on, the model counts the RBs that the sample input
starts while it drops, that beat's RB included, and keeps the slot while they
are no more than the estimate RBs of the slot given up.  An RB starts at the
first dropped beat after a tlast beat, so an RB that the upstream holds after
its first beat is already counted.  The estimate RBs are those of the two
groups held at the give-up and one for every 128 estimate beats dropped from
the give-up's own beat on, up to the next slot-start beat.  A paired group
frees its group slot, and an RB its SRAM half once the RB before it has
started (the loads run one RB ahead), so the first beat of an RB waits only
while two RBs not yet loaded share its SRAM.  A slot-start estimate beat taken at most two beats
before a sample framing error on a beat without slot start may still wait to
be written when the error takes effect, and it then opens its group after
the flush.  The generator runs the model in both orders, and where they
differ only in the outputs of one slot, that slot is expected in full or not
at all.  The hold-off of the estimate input while a sample slot start waits
in its input buffer is not modelled, because the model judges that beat
before any later estimate beat.

The run slot_resync lays thirty-six stimuli after its own, each after a
reset that comes once every output before it has been checked.  They keep
the lead rule in full, so the last RB of a slot waits until the first group
of the next slot has been taken (see the description of the case files in
``tests/cases/``).  Each names the slot at which the engine resumes, and
every later slot is expected in full:

==============  ====================  ==========  ==============================
Stimulus        Slots dropped         Resumes at  Needs
==============  ====================  ==========  ==============================
bad slot start  slot 0                slot 1      the restart at a dropped slot
                                                  start, or the relock at slot
                                                  1's first estimate beat
no slot start   the rest of slot 0    slot 1      the relock at slot 1's first
                                                  estimate beat
error, waits    B, of three groups    C           the skip at the framing error,
                                                  while B's first estimate beat
                                                  waits for the load
error, written  B, of three groups    C           the flush alone
error, after    B, of two groups      C           the relock at C's first
                                                  estimate beat
group error     B or none             C or B      either order at the error
parity          the rest of slot 1    slot 3      the restart at slot 2's slot
                and slot 2                        start
parity, groups  the same              slot 3      the same
held            the same              slot 3      the same, and the hold-off
bad, 3 groups   slot 0                slot 1      the restart at a dropped slot
                                                  start, or the give-up at slot
                                                  0's third group
error, edges    B, of three groups    C           the skip or the flush, and
                                                  the entry behind the head of
                                                  the estimate input buffer
                                                  found from its read pointer
reset, 3        the rest of slot 0    slot 1      the give-up at slot 0's third
groups                                            group, no slot start seen
no slot start,  the rest of slot 0    slot 1      the same
3 groups        and slot 0
error, after,   B, of three groups    C           the give-up at B's third
3 groups                                          group, after a sample slot
                                                  start
short group     the rest of slot 0    slot 1      the group slot freed at
                                                  pairing, and the SRAM halves
late slot       B, of three groups    C           the give-up at B's third
start                                             group, and C kept at its
                                                  third group while the RBs
                                                  started from B's late slot
                                                  start on equal B's 6
                                                  estimate RBs
clean, 3        none                  slot 0      no give-up after a reset
groups                                            with no sample beat dropped
fault after     the rest of A, and B  C           the give-up at B's third
error, 8 and                                      group, whose first RB has no
16 beats                                          slot start, after A's
                                                  group start error
fault after     the rest of A, and B  C           the same, after A's slot
slot start                                        start error
error, 8 and
16 beats
fault after     the rest of Z, A and  C           the same, after A's slot
reset           B                                 start was dropped
fault after     A and B               C           the same, after A's slot
bad slot start                                    start of B's parity
late slot       B, of four groups     C           the count of B's 7 estimate
start, 4                                          RBs
groups
fault after     B, of three or four   D           the give-up at C's third
late slot       groups, and C                     group, once C's first RB
start, 3 and 4                                    exceeds B's estimate RBs
groups
fault after     B, of three groups,   D           the same, with no group start
missing group   and C                             on B's second group
start
fault without   B, of three groups,   D           the same, with neither slot
group start     and C                             start nor group start on C's
                                                  first RB
late slot       B, of 1, 4 and 3 RBs  C           C kept while the RBs started
start, mixed                                      equal B's 8 estimate RBs, 5
groups                                            in the two groups held and 3
                                                  in the 384 beats dropped
fault after     B, of 1, 4 and 3      D           the give-up at C's third
late slot       RBs, and C                        group, once C's first RB is
start, mixed                                      the ninth started
groups
fault, first    B, of three groups,   D           the give-up at C's third
RB held         and C                             group, with C's first RB
                                                  counted at its first beat
                                                  while its tlast beat waits
bad, sent       slot 0, and slot 0    slot 1      the restart at a dropped slot
again           sent again                        start
==============  ====================  ==========  ==============================

The held stimulus needs the hold-off of the estimate input.  Without it,
slot 3's first estimate beat opens a group that the restart for slot 2 then
frees, and slot 3 is lost.  The hold of m_mf is sized to the depth of the MF
FIFO and the queues behind it, so the stimulus must be sized anew if those
change.

In bad slot start the relock at slot 1's first estimate beat would also
free the group slots that slot 0 holds.  With a third group in slot 0 that
beat is never taken, since the third group waits for a group slot ahead of
it.  The restart frees the group slots there, and without it the give-up at
the third group would, because the bad slot start has been taken (the
model's tests show the stimulus waiting for good when both are taken out).

Bad, sent again needs the restart alone.  Slot 0's estimates fill both group
slots, its slot start comes with the other parity, and the upstream then
sends slot 0's samples again from a slot-start beat of the right parity,
without its estimates.  Slot 1's first estimate beat is offered only once
that beat has been taken, so no relock comes between, and slot 0 has only
two groups, so no give-up does either.  The estimate input holds no group
when the beat is taken, so slot 0 is dropped again and slot 1 resumes.
Without the restart, slot 0's estimates would pair with that beat and slot 0
would be delivered as well (the model's tests show its 6 REs and 4 RBs of
outputs added when the restart is taken out).

The error, edges stimulus offers B's slot-start sample beat 87 to 91 cycles
after A's RB and B's first two estimate beats have been taken, so that it is
taken from two edges before to two edges after the edge that follows the
write of B's first estimate beat.  That write empties the first entry of the
full estimate input buffer.  At 87 the estimate beat still waits for the load of A's RB
when the sample beat is taken, and B is skipped.  At 88 it is written at
that edge and from 89 on before it, and the flush drops B.  At 89 the
emptied entry still holds B's slot-start beat for one cycle, and a buffer
that took it as the entry behind the head would record a slot start not yet
written, and skip C as well.  The gaps follow the present timing of the
load, so they must be found anew if that changes.  The five forms keep the
edge of 89 covered for a shift of up to two cycles either way.

In reset, 3 groups, the upstream sends a slot's estimates again from its
slot start after a reset in its first group, and its samples from the second
group on.  In no slot start, 3 groups, the first RB after a reset has a group
start without slot start.  In error, after, 3 groups, B's estimates come only
after its slot start was a sample framing error.  In short group, a 3-RB
group is sent with RB 0 only and followed by two groups of one RB.  The
model's tests show each of the first three waiting for good without the
give-up, and the fourth without the freeing at pairing.  Clean, 3 groups is a
slot of three one-RB groups after a reset whose third group comes before its
slot-start sample beat, which must be kept.

Fifteen of the stimuli cover the give-up at a slot's third group, which
comes whatever the parity of the last sample slot start, unless the slot's
sample slot start is known to be still to come.  In late slot start, slot
B's estimates come after a sample framing error in slot A, and B's third
group comes before B's sample slot start.  B is given up, its slot start
comes late and is dropped, and C, whose third group also comes before its
slot start, is kept because the RBs started from B's late slot start on are
no more than B's estimate RBs.  In the fault stimuli B's first RB has no
slot start, after a group start error in A (RBs of 8 and of 16 beats), after
A's slot start was itself the framing error, after A's slot start was
dropped because its estimates were lost in a reset, and after A's slot start
came with B's parity.  The model's tests show that a give-up judged by the
parity of the last sample slot start stops both streams in the first five
of these, and that with no give-up at all the sixth stops them as well.

In the stimuli named fault after late slot start, fault after missing group
start and fault without group start, C's first RB has no slot start and is
one more than B's estimate RBs, so C is given up at its third group.  In the
last two, C has three groups of one RB, and its second group's RB waits until
the third group has been taken, so that C's first RB alone can show the
fault.  B's second group, or C's first RB, has no group start there, and a
count of group starts in place of RBs keeps C.  In the mixed groups stimuli
B has groups of 1, 4 and 3 RBs, and C three groups of one RB.  C with its
slot start is kept with 8 RBs dropped, and C without it is given up once its
first RB is the ninth.  The model's tests show that C stops both streams
where it is kept whatever the count, where group starts are counted, or
where B's 8 estimate RBs are counted as 9, and that C with its slot start is
given up where the late slot start starts no count or where B's estimate RBs
are counted one short.

In fault, first RB held, C has three groups of one RB without slot start,
and the upstream sends C's first RB up to its tlast beat, then waits until
C's third group has been taken.  An upstream may hold a slot's first RB in
this way in normal operation, where the first beat pairs the slot's first
group.  C's first beat starts a seventh RB against B's 6 estimate RBs, so C
is given up at its third group.  The model's tests show that a count of tlast
beats never counts that RB, keeps C and stops both streams.

One input that keeps the lead rule still stops both streams for good, as the
Interface document states (section Resynchronization), and it stands as a
listed miss.  B is given up and sent one RB short after its late slot start
(its last group with its first RB only), and C follows as in fault, first RB
held.  C's first RB then makes 6 RBs, no more than B's estimate RBs, so C is
kept.  Its third group then waits for a group slot, and its tlast beat waits
for that group.  The model's test of this input is a strict expected
failure, in which both streams wait on each other.  The bench does not lay
it, since slot_resync would end in the watchdog.  Written as a case of its
own, it ends in the watchdog on the present RTL at sample beat 112 and
estimate beat 1,794, where the model stops.

For the same reason the stimulus of the case's own, which sends slot 1 again
after a reset and after an RB beyond its group, sends the third group of
slot 0 only once slot 0's slot-start sample beat has been taken.  Sent
earlier, that group would have slot 0 given up in one order of the inputs
and kept in the other.

The bench keeps up to 131,072 estimate lines a case, since slot_resync has
87,552.

Tile testbench
--------------

``tb/gme_tile_tb.sv`` tests the tile alone against a behavioural model of its
ports, and is an extra bench of the tile's sign-off configuration.  Its six
runs cover MF and Gram jobs at the minimum spacing, register-file writes read
one and two edges later on every word of both banks, reset in mid-job,
operand extremes and the 24-bit wrap of the chain add.

The tile's split modules (gme_tile_control_split, gme_tile_operands_split and
gme_tile_tree_split) are built only below 8 lanes.  The sign-off runs build
the tile at its default of 8, and the sign-off command's coverage and mutant
checks take the design as configured, so they do not reach these modules.
``tb/gme_tile_lanes_tb.sv`` tests the tile at 6 and 7 lanes (its parameter
LANES, set by Verilator's ``-GLANES``) against a model of the Tile
interface's schedule at that count (section Sizing parameter): the products
of each step, the step that completes each output, the register file as it
stands at each step's read edge, and the extra register stage of a split
output.  It has the six runs of the tile testbench.  Its regfile run writes
each word at the read step of every layer that the word holds, for an MF job
and for a Gram entry on that layer, and one step later.  Its reset run also
sends slots, writes and tokens while the reset is held.  ``make
tile-bench-lanes`` runs it at 6 and at 7 lanes in CI.

``make tile-bench-lanes-bad``, also in CI, builds the same bench at 6 lanes
on the tile with ``tests/cases/own/tile_lanes_bad.patch`` applied.  The
split job control then takes bits 2 to 1 of the product index where bits 2 to
0 decide whether an MF step completes a layer, so the steps that complete
layers 2 and 5 are not marked last, and those layers are summed into layers 3
and 6.  The check passes only when the mf run ends in BENCH FAIL on a
chain_out mismatch.

Coverage and mutants
--------------------

=======================  ============  ============
Figure                   gme_top       gme_tile
=======================  ============  ============
lines covered            100%          100%
branches covered         100%          100%
mutants caught (30)      29            30
control mutants (20)     20            20
=======================  ============  ============

The figures of gme_top come from the closing run J6 (``make signoff`` at
commit c07f2ea, the top's ``signoff run``): 685 of 685 lines and 310 of 310
branches covered, 29 of 30 mutants caught, and 20 of 20 control mutants
caught, with one more of each draw proved equivalent by the command.  The
control one is the flush term of the dropped slot start stuck at 1
(``!flush`` in slot_dropped of gme_sample_input).  The restart and the flush
then come together, and the flush alone has the same effect.  The other
inverts a data bit of the sample skid buffer's second entry, of which only
the flag bits are read.  The figures of gme_tile come from the tile's
``signoff run`` in run J6, as in runs Z3, Z6 and J3: 119 of 119 lines and 31 of
31 branches, 30 of 30 mutants and 20 of 20 control mutants.

Two control mutants need particular stimuli of slot_resync (section
Resynchronization).  One takes the drop condition of the restart away
(``!resync_match`` stuck at 0 in slot_dropped).  Slots of two groups do not
show it, because the relock at the next slot's first estimate beat frees the
same group slots, and neither does bad, 3 groups, where the give-up at slot
0's third group frees them.  Bad, sent again catches it: slot 0's estimates
pair with the slot-start beat sent again, and its results reach m_mf where
slot 1's are expected.  The other reads the valid bit of the first entry of
the estimate input buffer as that of the entry behind the head, whatever the
read pointer (``read_select`` stuck at 0 in second_valid of est_skid).  It
skips C at the middle form of error, edges and delivers D's results in its
place.  With either mutant built into a copy of the RTL, slot_resync fails
and the other runs pass.

One mutant of gme_top survives: the write enable of corner-turn SRAM 1
stuck at 1 (pin we_in of corner_turn.srams[1], through the SRAM wrapper).  It is equivalent at the ports from reset, so no run of
the bench can catch it.  The SRAM's chip enable is high only in cycles that
write an estimate beat or read a word for a register-file load, and the
stuck enable changes only the reads.  In a load of RB 1 the SRAM then also
writes each word it reads with whatever the write-data register holds, and
returns the old word, because the fakeram_256x64 model reads before it
writes.  The loaded data are right, and only the word just read is lost.
That word is never read again before it is written anew.  A load reads each
word of its RB once, SRAM 1 holds only RB 1 of a group of 2 to 4 RBs, and a
half of SRAM 1 is loaded again only after its RB has been loaded, which
frees the half, and a new group's RB 1 has been written in it in full.  The
estimate input writes a half only while its group is open, never during
that half's load, and a group closes only on its last beat in order, after
all 128 words of each of its RBs have been written.  A flush, a restart of
the estimate input (at a dropped slot start, a relock or a give-up) or a
reset clears both group slots, every half and the loader, so a load that it
cuts short is never resumed.  The read that the loader has already issued at
that edge may still write its word, but that word lies in a freed half,
which a new group of two or more RBs writes in full before it is loaded.  The sign-off command's proof of
equivalence cuts the SRAMs out and takes their read data as free inputs,
and it was still undecided at its time limit, so the mutant counts as a
survivor (runs M7, J3 and J6 and the run at commit 5302664 above, every run of
the bench passing with it built in).  The argument rests on the model's
read-before-write order.  An SRAM that returned the written word would load
wrong estimates for RB 1 of every group of two or more RBs, and the mutant
would then be caught.  The design itself
never reads and writes one SRAM in the same cycle, so its function does not
depend on that order.

Own checks
----------

These cover what the sign-off command does not.  Each has a case that must
fail, run in CI.

=================  ==========================================================
Check              What it does
=================  ==========================================================
fourstate          Icarus, four-state: gme_top from a power-on reset with
                   unknown inputs; no control output unknown once defined
scan-shift-tile,   Shifts patterns through every scan chain of a level's
scan-shift-top     netlist (the top's through the tiles' netlists) and
                   compares what comes out, allowing for the inverting scan
                   flops
targets-tile,      Tile utilization and aspect, channels between tiles, SLVT
targets-top        share, chain hop in register stages, clock insertion and
                   skew, and at the top the spread of the tile clock pins
tile-check-        Placed tile against the floorplan and scan targets: pin
floorplan          sides, layers and tracks, routing layers, chain balance
power-copies,      Power at the workload (TT) of each tile copy and of the
power-breakdown    top's own cells, with every copy's own activity from one
                   Verilator run of the routed netlists; fails below 95% of
                   pins annotated from that run
=================  ==========================================================

Where the checks ran
--------------------

Every sign-off check and every own check above ran on the final databases of
both levels in the closing runs: run M4 for release 1.0, run M5 for
release 1.1, whose ``make signoff`` signs off gme_tile and the patched top
and runs the own checks on the patched top (see the run records, sections
Closure and ECO of release 1.1), and run M6 for release 1.2 (run record of
release 1.2, section Closing run M6).
