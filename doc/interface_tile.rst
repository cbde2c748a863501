Tile interface (gme_tile)
=========================

The tile is the hardened partition that is placed eight times under the top.
Its ports are seen only by the top, so this section defines them fully enough
to test the tile on its own.

Ports
-----

========================  =====  ====  ==================================================
Port                      Dir    Bits  Meaning
========================  =====  ====  ==================================================
core_clk                  in     1     clock, rising edge
rst_n                     in     1     synchronous reset, active low, sampled at the pin
feed_valid                in     1     job slot present
feed_gram                 in     1     job kind: 1 Gram, 0 matched filter (MF)
feed_bank                 in     1     register-file bank that the job reads
feed_mask                 in     8     bit a set: antenna a of this tile is excluded
feed_data                 in     128   sample beat of an MF job (8 antennas)
rf_we                     in     1     register-file write
rf_bank                   in     1     bank written
rf_addr                   in     4     word address, {antenna[2:0], half}
rf_wdata                  in     64    word: 4 layers of one antenna
chain_in_valid            in     1     partial-sum token present
chain_in_tag              in     16    token tag, passed through unchanged
chain_in_data             in     48    partial sum, I in [23:0], Q in [47:24]
chain_out_valid           out    1     token present
chain_out_tag             out    16    token tag
chain_out_data            out    48    partial sum plus this tile's contribution
scan_en                   in     1     scan shift enable (0 in mode func)
test_mode                 in     1     test mode (0 in mode func)
scan_in                   in     4     scan chain inputs
scan_out                  out    4     scan chain outputs
========================  =====  ====  ==================================================

Every functional input is captured in a register at the pin, and every
output comes from a register.  scan_en and test_mode are static in mode func
and are not registered.  In the RTL scan_in is unread and scan_out is tied low;
the chains are stitched in the layout.

Number formats
--------------

A complex value is 16 bits, {Q[7:0], I[7:0]}, each part a two's-complement
int8.  In feed_data, antenna a of the tile (a = 0..7) is bits [16a+15:16a].
In rf_wdata, layer 4h+m of the addressed antenna (m = 0..3, h = rf_addr[0])
is bits [16m+15:16m].  A partial sum is two 24-bit two's-complement numbers,
I in [23:0] and Q in [47:24].

Register file
-------------

Each bank holds H[a][l], the channel estimate of antenna a (0..7) and layer l
(0..7), 1,024 bits a bank.  A write sampled at edge m (rf_we high) stores
rf_wdata into antenna rf_addr[3:1], layers 4*rf_addr[0] to 4*rf_addr[0]+3, of
bank rf_bank.  Job reads at edge m+1 or earlier see the old word, reads at edge
m+2 or later see the new one.  Nothing else changes the register file, and reset
leaves it as it is.

Jobs
----

A job starts when feed_valid is sampled high at edge n.  feed_gram, feed_bank,
feed_mask and (for MF) feed_data are taken at the same edge.  Operand A of
antenna a is conj(H[a][i]) with the bank of the job, forced to zero where
feed_mask[a] is set.

================  ========  ===========================================  ==================
Job               Outputs   Output o (contribution of this tile)         Read edge of step s
================  ========  ===========================================  ==================
MF (gram = 0)     8         layer l = o: sum over a of conj(H[a][l]) y[a]  n+2+s
Gram (gram = 1)   36        entry o = (i, j), i <= j: sum over a of        n+2+s
                            conj(H[a][i]) H[a][j]
================  ========  ===========================================  ==================

y[a] is the sample of antenna a from feed_data.  Gram entries are walked row by
row: (0,0), (0,1) .. (0,7), (1,1) .. (1,7), .., (7,7), so entry 0 is (0,0) and
entry 35 is (7,7).  Step s of a job reads the register file for output s.
Sums are exact: a lane product fits 17 bits and the tile's sum 20 bits, and it
is sign-extended to 24 bits.

The next job may be sampled at edge n+8 after an MF job and at edge n+36 after
a Gram job, and not earlier.  A slot sampled while a job is still walking is a
protocol error of the top; the tile bench asserts that it never happens.

Chain timing
------------

The contribution for output o is added to the token sampled at chain_in at
edge n+5+o, and the sum leaves chain_out after edge n+6+o:

    chain_out_data.I = chain_in_data.I + contribution.I  (mod 2^24)
    chain_out_data.Q = chain_in_data.Q + contribution.Q  (mod 2^24)

In every other cycle the token passes unchanged.  The sum and the
pass-through do not depend on chain_in_valid.  chain_out_valid and
chain_out_tag are chain_in_valid and chain_in_tag two edges later.  A chain hop
from west pin to east pin is therefore exactly two cycles, and tile k of a
row runs each job two cycles after tile k-1.

Reset
-----

rst_n is captured at the pin.  When it is sampled low at edge r, the job
control, the valid bits of the pipeline and chain_out_valid are cleared at
edge r+1 and held clear while it stays low.  Slots sampled while the pin
register is low are ignored.  A chain_in_valid or rf_we sampled while the pin
register is low, up to and including the edge that samples rst_n high, is
dropped, as a slot is.  Datapath registers, the register file and the
tag and data of the chain are not reset.  The first slot after release can be
sampled at the edge after the one that samples rst_n high.

Sizing parameter
----------------

LANES (default 8) is the number of complex multipliers.  The schedule above is
the one for LANES = 8.  Step s reads the register file at edge n+2+s at every
lane count.  With 6 or 7 lanes the 64 (layer, antenna) products of
an MF job are taken in layer-major order, LANES a cycle, so the job takes
ceil(64/LANES) cycles, and a Gram entry takes two cycles (antennas 0 to
LANES-1 in the first, the rest in the second).  Partial sums are split at the
layer boundary and joined in one more register stage, so the contribution of
an output completed in step c meets the token sampled at chain_in at edge
n+6+c and leaves chain_out after edge n+7+c.  Layer l of an MF job completes
in step floor((8l+7)/LANES), and Gram entry e in step 2e+1.
