Interface
=========

Junco-GME forms, for each resource block (RB), the upper triangle of the channel
Gram matrix G = H^H H, and for each data resource element (RE) the matched-filter
vector z = H^H y, over 64 antennas and 8 layers.  It has four AXI4-Stream ports
on one clock, core_clk.  This document defines what is seen at the ports and in
the configuration registers of gme_top, and at the ports of the tile gme_tile
(see Tile interface).

Ports
-----

=====================  =====  ====  =====  ================================================
Port                   Dir    Bits  Edge   Meaning
=====================  =====  ====  =====  ================================================
core_clk               in     1     south  clock, 1.0 GHz in mode func, 100 MHz in mode shift
rst_n                  in     1     south  reset, active low, asynchronous to core_clk
s_sample_tdata         in     128   west   sample beat: 8 antennas, or a configuration packet
s_sample_tuser         in     8     west   exponent, flags and slot parity (see below)
s_sample_tlast         in     1     west   last beat of an RB, or of a packet
s_sample_tvalid        in     1     west
s_sample_tready        out    1     west
s_est_tdata            in     64    west   4 layers of one antenna of one RB
s_est_tuser            in     8     west   exponent, RB count, slot start and parity
s_est_tlast            in     1     west   last beat of a group
s_est_tvalid           in     1     west
s_est_tready           out    1     west
m_mf_tdata             out    64    east   one layer of z, or a response
m_mf_tuser             out    1     east   1 on a response beat
m_mf_tlast             out    1     east   layer 7 of an RE, and every response
m_mf_tvalid            out    1     east
m_mf_tready            in     1     east
m_gram_tdata           out    64    east   one entry of G
m_gram_tlast           out    1     east   entry 35 of an RB
m_gram_tvalid          out    1     east
m_gram_tready          in     1     east
scan_en                in     1     south  scan shift enable, 0 in mode func
test_mode              in     1     south  test mode, 0 in mode func
scan_in                in     16    south  scan chain inputs
scan_out               out    16    south  scan chain outputs
=====================  =====  ====  =====  ================================================

All streams follow AXI4-Stream: a beat moves at a rising edge of core_clk at
which tvalid and tready are both high, and the engine never withdraws a beat
that it offers except in reset (see Reset).  The engine never loses or repeats
a beat under backpressure on either output.

Number formats
--------------

A complex sample or estimate is 16 bits, {Q[7:0], I[7:0]}, each part a
two's-complement int8 mantissa.  A result is two 24-bit two's-complement
numbers, exact, with no rounding or saturation.  Every RB carries a 4-bit
block exponent on each input stream.  The exponent of z is the sample
exponent plus the estimate exponent of its RB, and the exponent of G is twice
the estimate exponent, each as a 5-bit unsigned number.

Estimate stream
---------------

Estimates arrive in groups of 1 to 4 RBs.  A group of n RBs is 128 n beats in
antenna-major order: for antenna a = 0..63, for RB r = 0..n-1, for half
h = 0..1, beat number b = 2(a n + r) + h.  A beat holds layers 4h to 4h+3 of
antenna a of RB r.

=================  ======================================================================
Field              Meaning
=================  ======================================================================
tdata[16m+15:16m]  layer 4h+m (m = 0..3), {Q, I}
tuser[3:0]         estimate exponent of RB r, taken from the beat with a = 0, h = 0
tuser[5:4]         n - 1, taken from the first beat of the group
tuser[6]           slot start, on the first beat of the first group of a slot; 0 on
                   every other beat
tuser[7]           slot parity, taken from a slot-start beat
tlast              on beat 128 n - 1 and on no other
=================  ======================================================================

The slot parity changes from each slot to the next on both streams, and a
slot carries the same parity on both.  A group closes when its last beat is taken with tlast.  A tlast on any other
beat, or a beat 128 n - 1 without tlast, is an estimate framing error.  A 273-RB
slot is sent as 68 groups of 4 RBs and one group of 1 RB.

Sample stream
-------------

Samples arrive RB by RB, in the order of the estimate groups.  An RB is a
sequence of sample beats ending with tlast.  Its REs are consecutive runs of 8
beats, and beat k of an RE holds antennas 8k to 8k+7, antenna 8k+a in
tdata[16a+15:16a].

==============  ======================================================================
Field           Meaning
==============  ======================================================================
tuser[3:0]      sample exponent of the RB, taken from its first sample beat
tuser[4]        configuration beat (see Configuration)
tuser[5]        group start, on the first beat of the first RB of a group; 0 on every
                other beat
tuser[6]        slot start, on the first beat of the first RB of a slot; 0 on every
                other beat
tuser[7]        slot parity, taken from a slot-start beat
tlast           last beat of the RB
==============  ======================================================================

A slot start implies a group start, whether or not tuser[5] is set.  The r-th RB after a group start (r = 0
for the RB that carries it) is paired with RB r of the next estimate group.
An RB whose beat count is not a multiple of 8 ends with a partial RE, which is
dropped, and STATUS.partial_re is set.  The RB itself keeps its place, so the
next RB starts a fresh RE.  An RB with fewer than 8 beats has no RE but still
counts as an RB.

The sample framing errors are:

- a group start before all n RBs of the current group have ended;
- the first beat of RB n of a group without a group start;
- a slot start whose parity differs from the slot parity of the estimate group
  it is paired with, or a group start without slot start that is paired with
  an estimate group that has one.

Lead rule
^^^^^^^^^

The upstream must deliver the estimates of a group completely before the last
RB of the previous group starts on the sample stream, and must not offer the
first estimate beat of slot S+1 before the first sample beat of slot S has been
taken.  Estimates that
come later are waited for (s_sample_tready low), at a loss of throughput
only.  A slot holds at least two RBs.  Resynchronization (below) relies on
this rule.

Matched-filter output
---------------------

For every RE the engine sends 8 beats on m_mf, layers 0 to 7 in order, with
m_mf_tlast on layer 7.  z_l = sum over a of conj(H[a][l]) y[a], over the
antennas that are not excluded by the mask of the RB.

==============  ======================================================================
Field           Meaning
==============  ======================================================================
tdata[23:0]     I of z_l
tdata[47:24]    Q of z_l
tdata[50:48]    layer l
tdata[55:51]    exponent (sample exponent plus estimate exponent)
tdata[63:56]    0
tuser[0]        0
==============  ======================================================================

Gram output
-----------

For every RB whose Gram enable was set at its first sample beat, the engine
sends 36 beats on m_gram: entries (i, j) with i <= j in row order, (0,0),
(0,1) .. (0,7), (1,1) .. (7,7), with m_gram_tlast on (7,7).
G_ij = sum over a of conj(H[a][i]) H[a][j], over the antennas that are not
excluded by the mask of the RB.

==============  ======================================================================
Field           Meaning
==============  ======================================================================
tdata[23:0]     I of G_ij
tdata[47:24]    Q of G_ij
tdata[50:48]    i
tdata[53:51]    j
tdata[58:54]    exponent (twice the estimate exponent)
tdata[63:59]    0
==============  ======================================================================

Configuration
-------------

A configuration packet is one beat on the sample stream with tuser[4] set.
It must carry tlast.  Other tuser bits are ignored on it.  It does not take
part in RE assembly, so a packet between beats of an RE leaves that RE intact.

==============  ======================================================================
Field           Packet and response
==============  ======================================================================
tdata[31:0]     write data (packet); read data, or the value written (response)
tdata[39:32]    tag, returned unchanged
tdata[43:40]    register address
tdata[44]       1 write, 0 read
tdata[47:45]    status (response only; 0 in a packet)
tdata[63:48]    0 in a response; ignored in a packet
tdata[127:64]   ignored in a packet
==============  ======================================================================

Every packet is answered by exactly one response beat on m_mf, with m_mf_tuser
and m_mf_tlast set and the fields above.  The response follows the last output
beat of every RE that was completed on the sample stream before the packet,
and precedes every output of later REs.

======  =======  =======  ====================================================
Status  Name     Applied  Meaning
======  =======  =======  ====================================================
0       ok       yes      read or write done
1       in_rb    no       the packet arrived inside an RB (after a sample beat
                          of the RB and before its tlast)
2       address  no       unknown address, or a write to a read-only register
3       format   no       the packet beat had no tlast
======  =======  =======  ====================================================

When a packet has more than one fault, the status is the first of format,
in_rb and address.  A status other than 0 also sets STATUS.config_error, and
the response data is then 0.  An applied write returns the 32 bits it wrote.  A write that is applied takes effect for every RB whose
first sample beat follows the packet.  A read returns the register as it
stands after every earlier packet.

Registers
^^^^^^^^^

=======  ========  ======  ==========  ================================================
Address  Name      Access  Reset       Contents
=======  ========  ======  ==========  ================================================
0x0      ID        RO      0x474D4503  identifier and version
0x1      CONTROL   RW      0x00000001  bit 0 gram_enable; other bits read 0
0x2      MASK_LO   RW      0x00000000  bit a set excludes antenna a (0..31)
0x3      MASK_HI   RW      0x00000000  bit a set excludes antenna 32+a
0x4      STATUS    RW1C    0x00000000  sticky error bits, below
0x5      RE_COUNT  RO      0x00000000  REs completed on the sample stream, modulo 2^32
0x6      RB_COUNT  RO      0x00000000  RBs ended on the sample stream, modulo 2^32
0x7      ERRORS    RO      0x00000000  framing error counts, below (from release 1.1)
=======  ========  ======  ==========  ================================================

Addresses 0x8 to 0xF are unknown.  Release 1.0 reads 0x474D4501 from ID and
has no ERRORS register, so that 0x7 is unknown there.

The mask and gram_enable are latched into an RB at its first sample beat, so
an RB never mixes two masks.  Estimates are stored unmasked.  RE_COUNT and
RB_COUNT count only REs and RBs taken while the sample stream is in sync, and a
read counts those completed before the packet.

STATUS bits (write 1 to clear; an error in the same cycle as the clear sets
the bit):

===  ==============  ====================================================
Bit  Name            Set by
===  ==============  ====================================================
0    partial_re      an RB ended with a partial RE
1    config_error    a response with status other than 0
2    est_framing     an estimate framing error
3    sample_framing  a sample framing error
4    resync          a slot start was dropped to resynchronize (see below)
===  ==============  ====================================================

A read of STATUS shows every error that took effect before it (see
Resynchronization for when an error takes effect).  An error that takes
effect in the cycle of the read may or may not be shown.

ERRORS (from release 1.1):

=====  ===================  ==============================================
Bits   Name                 Counts
=====  ===================  ==============================================
15:0   sample_framing       events that set STATUS.sample_framing
31:16  est_framing          events that set STATUS.est_framing
=====  ===================  ==============================================

Each count goes up by one on every event that sets its STATUS bit, whether or
not the bit is already set, and holds at 0xFFFF.  A write to STATUS does not
clear the counts; only a reset does.  A read returns the counts of every error
that took effect before it, and an error that takes effect in the cycle of the
read may or may not be counted.
ERRORS is read-only, so a write to 0x7 is refused with status 2 and, like
every refused packet, changes nothing but STATUS.config_error, which it sets.

Resynchronization
-----------------

After reset, and after any framing error, both inputs drop beats up to the next
slot start.  The estimate input accepts and discards beats until a beat with
slot start, which opens a group and sets its slot parity P.  The sample input
accepts and discards sample beats until a slot-start beat, which is compared
with the oldest group that the estimate input holds.  If that group opened
with a slot start of the same parity and is not yet paired, the slot is taken.
Otherwise the slot is dropped too, STATUS.resync is set, and the estimate input
restarts: it frees both group slots, discards any load of their estimates, and
drops beats up to its next slot start.  Configuration packets are not dropped:
while the sample input drops, they are decoded, applied and answered as between
RBs.

The estimate input holds at most two groups that the sample input has not yet
paired, one in each group slot, and the corner-turn buffer holds an RB of a
group in either half of the SRAM of its RB number.  A paired group frees its
group slot once its first RB has begun to load into the tiles, and each RB
frees its half of an SRAM once it is loaded.  The first beat of an RB is
written into a free half and waits while both halves hold RBs not yet loaded.
A group that the sample stream cuts short therefore holds no group slot, and
the groups after it are taken, as the lead rule needs before the RB whose group
start ends the short group with a framing error.

While the sample input drops, the estimate input also follows the lead rule:

- It writes no slot-start beat while a sample slot-start beat waits in the
  input buffer, so that the next slot's estimates are not freed by the
  judgement of the slot before.
- A slot-start beat that reaches it while it holds groups restarts it, and the
  beat opens a group.  That slot's estimates follow the first sample beat of
  the slot before, whose slot start has therefore passed, so the groups held
  would never be paired.
- A slot-start beat that was offered, or taken and not yet written, when a
  sample slot-start beat was taken belongs to that sample slot or an earlier
  one.  If that sample slot start is dropped or is a framing error, the beat
  is dropped with the rest of its slot.
- A beat without slot start that would open a third group while it holds two
  groups of one slot, with no sample slot-start beat waiting in the input
  buffer, restarts it: the slot is given up.  The upstream may hold the
  slot's next sample RB until that third group is in, and the slot's sample
  slot start may have passed, may have been dropped, or may be missing from
  its first RB, so the groups held could never be paired.  The beat is
  dropped with the rest of its slot.  The slot is kept, since its sample slot
  start is then still to come, in two cases only:

  - after reset, while the sample input has dropped no beat and taken no
    slot-start beat;
  - after the first slot-start sample beat taken after a give-up, where it
    has the parity of the slot given up and no slot-start estimate beat found
    the estimate input holding groups in between, while the RBs that the
    sample input has started since then, that beat's RB included, are no
    more than that slot's estimate RBs.  An RB starts at its first beat, the
    first beat after a tlast beat while the sample input drops.  The
    estimate RBs are those of the two groups held at the give-up and one for
    every 128 beats that the estimate input dropped after it, up to its next
    slot-start beat, the beat of the give-up included.  One RB more can only
    belong to the slot kept, whose first RB then had no slot start.  Both
    counts hold at 65,535, and where the estimate RBs reach that count the
    slot is given up.

After reset or a framing error the inputs therefore drop the rest of the slot
and at most one more, and every later slot's samples are paired with that
slot's estimates.  The slot here is the latest one of which an estimate or a
sample beat had been taken when the reset came or the error took effect, since
the estimates that the estimate input held are freed.  The one more is the
slot after it, given up where its third group comes before its sample slot
start.  While the sample input drops, a slot whose first RB has no slot start,
or a slot start of the other parity, is an upstream fault of the same kind:
that slot is dropped and at most one more.  No input that keeps the lead rule
stops both streams for good, but for one that needs two more upstream faults
after the error or reset: a slot given up whose sample RBs after its late slot
start fall short of its estimate RBs, followed by a slot whose first RB has no
slot start and whose third group comes before its second group's last RB.
Where the shortfall is at least the RBs that the second slot starts before the
upstream waits for that third group, the second slot is kept for good.  Which
slot is the one more can depend on the order of a framing error on a beat
without slot start and a slot-start estimate beat taken within a few cycles of
it.  A beat written before the error takes effect is cleared by it, and one
written after it opens its slot.

After a framing error, outputs of work issued before the error are still
delivered in order, so the results seen on each output are a prefix of what
the stream would have given, followed by the outputs of the resynchronized
slot.  Responses are the exception: every packet taken before the error is
answered, in order, after the MF results that were delivered.  The results
of at most the last eight REs and RB starts that the sample input had
completed may be lost.  These still count in RE_COUNT and RB_COUNT.  Beats
still in the input buffer are dropped and not counted.

An estimate framing error takes effect when its beat is written into the
corner-turn buffer.  The beat waits while a load reads its SRAM, for up to 128
cycles, a beat that opens a group waits until a group slot is free, and the
first beat of an RB waits until a half of its SRAM is free.
Sample beats, packets and reads handled in the meantime see no error.  The
error always takes effect before any output of its group.  A sample framing
error takes effect when the sample input takes its beat from the input buffer.

Reset
-----

rst_n passes a two-stage synchronizer (bypassed when test_mode is 1), is
stretched to at least four cycles and then passes a registered distribution
tree.  Let A1 be the first rising edge of core_clk at which rst_n is low, and
R1 the first at which it is high again, or edge A5 if that comes later.  After
power-up, a pulse of one to three cycles therefore acts as a pulse of four.
At power-up rst_n must be low for at least four rising edges of core_clk.
With test_mode 0:

- A transfer on any port can still complete at edges A1, A2 and A3.
- From edge A4 on, and until edge R5, both treadys and both output tvalids are
  low, so no port transfers.  The logic behind the ports enters reset after
  the ports have closed.
- s_sample_tready and s_est_tready are high in the cycle after edge R5, so a
  beat offered then is taken at edge R6.  Both inputs are then dropping up to
  the next slot start, apart from configuration packets, which are answered.
- All registers are at their reset values, STATUS is 0, both outputs are
  empty, and m_mf_tlast, m_mf_tuser and m_gram_tlast are 0.
- Every unit of the top takes its reset values at each edge from A5 to R4,
  and every tile at each edge from A6 to R5, so nothing that was in flight at
  edge A4 reaches an output, and no credit or result of it is kept.

With test_mode 1 the synchronizer is bypassed and every edge above comes two
edges earlier: a transfer can complete at edge A1, the ports are closed from
edge A2 to edge R3, and the input treadys are high in the cycle after edge
R3.  R1 is still at least edge A5.

Output beats not taken by the last edge at which transfers complete are lost.
A reset pulse shorter than one clock period may be missed.

Throughput
----------

With outputs always ready and estimates that keep the lead rule, an RB of N
data REs with Gram enabled takes 8 N + 36 cycles, so the sample input accepts
one beat a cycle apart from 36 cycles each RB.  This holds for N of 12 or more,
because the register-file load of the next RB takes 130 cycles.  Where the
estimates arrive at the pace of the samples rather than ahead of them, they
share the corner-turn SRAMs with the loads.  N must then be 28 or more, and 36
or more where a group's estimates cannot be written before the group ahead of
it starts.  That is the case for the second group after reset or
resynchronization, and for the first group of a slot that follows a slot of
one group.  An RB
without Gram takes 8 N + 1 cycles, and each response adds one cycle.  The workload figures of the
testbench count the cycles from the first accepted sample beat of the second RB
to the last accepted beat of the last RB, against 8 times the REs plus 36
times the RBs in that span; the ratio is at most 1.01.

Scan and test
-------------

In mode func, scan_en and test_mode are 0.  In mode shift, test_mode is 1 and
scan_en is 1, and scan_in[c] reaches scan_out[c] through chain c.  Each top
chain holds two tile chains and a segment of top registers.  In the RTL,
scan_in is unread and scan_out is 0.  The chains are stitched in the layout.
With test_mode 1 and scan_en 0 the engine works as in mode func, apart from
the reset edges.
