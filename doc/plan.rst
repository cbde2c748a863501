Junco-GME specification
=======================

Junco-GME is the uplink Gram-matrix and matched-filter engine of a
massive-MIMO baseband chip for radio units with 64 antennas and 8 layers.
The chip carries four engines, one for each 100 MHz NR carrier.  For every
resource block (RB) the engine forms the upper triangle of the channel Gram
matrix G = H^H H, which is 36 entries because G is Hermitian.  For every data
resource element (RE) it forms the matched-filter vector z = H^H y of the 8
layers across all 64 antennas.  Inputs are int8 I/Q mantissas with one 4-bit
block exponent per RB on each stream.  Results are exact in 24-bit I and Q,
and the result exponent travels beside every result.

The engine is built in ASAP7 at 1.0 GHz as eight instances of one hardened
tile, gme_tile, under a top level, gme_top.  Each tile owns 8 antennas.  The
top holds the inputs, the corner-turn buffer, the sequencer, the feeder bus,
the collector, the Gram buffer, the configuration decoder and the reset logic,
with six SRAMs.  The behaviour at the ports and registers is defined in the
Interface document, whose Tile interface part covers gme_tile.  Sizes in this
document are the plan's estimates unless a run is named beside them.

Data flow
---------

Jobs
^^^^

Work reaches the tiles as jobs.  A matched-filter (MF) job forms the 8 outputs
z_0 to z_7 of one RE, and a Gram job forms the 36 entries of one RB.  In both,
lane a of tile k multiplies the conjugate estimate of antenna 8k+a by a second
operand, and the adder tree sums the lanes into the tile's contribution.  In an
MF job the second operand is the antenna's sample and the tile walks the 8
layers, one a cycle.  In a Gram job both operands come from the register file,
layer i on read port A and layer j on read port B, and the tile walks the 36
entries row by row, one a cycle.

The sequencer puts the eight job slots of a job on the feeder bus in eight
consecutive cycles, slot k addressed to tile k.  The bus moves east by one
register stage per tile, and a job issued at edge t is sampled by tile k at
edge t + 2k + 1.  An MF slot carries beat k of the RE, which holds antennas 8k
to 8k+7.  Every slot also carries the job kind, the register-file bank and the
8 mask bits of its tile.

The sequencer latches the antenna mask and gram_enable into an RB's context
when it takes the RB's first sample beat.  The mask bits in each slot zero
operand A of the masked lanes, which removes a masked antenna from both G and
z.  Estimates are loaded unmasked.  A configuration write therefore applies from
the first RB that follows it on the sample stream, whatever the state of the
register-file loads.

The chain
^^^^^^^^^

Partial sums travel east on the chain.  A tile registers chain_in at its west
pins, adds its contribution and registers the sum at its east pins.  A hop
therefore takes exactly 2 cycles, against the limit of 3, and tile k runs every
job 2k cycles after tile 0.  The feeder bus gives the tiles this skew without
further logic.  The arrangement follows the partial-beam chain between
chiplets described in the mm-wave tiled digital beamformer report, section
"28GHz 64-Element, Multi-Chip Digital Beamformer".

The sequencer drives tile 0's chain_in with one token (valid, tag, zero data)
for each output of a job, timed so that tile 0 samples the token for output o
at edge t + 6 + o, the edge at which it adds its contribution.  The 16-bit tag
passes every tile unchanged.  It holds the kind, the layer or the entry (i, j),
the result exponent and a flag for the last output of the job.  Tile 7's
chain_out therefore delivers every complete sum to the collector with its tag
and in issue order.

Configuration
^^^^^^^^^^^^^

Configuration packets arrive as single beats on the sample stream.  A packet
between RBs is applied, and one inside an RB is answered with status in_rb and
not applied.  Each response travels as a chain token that no tile adds to,
with the response fields in its data.  The sequencer issues it after the jobs
of every earlier RE, in a cycle that carries no job output.  A response thus
reaches the MF FIFO behind every output of those REs, which is the order that
the Interface document requires.

Estimates and register-file loads
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Estimates of a group arrive antenna-major and are written into the corner-turn
buffer.  SRAM r holds RB r of the group at address {group parity, antenna,
half}.  Write addresses come from antenna, RB and half counters that wrap at
the group's RB count, and the group closes on s_est_tlast after a beat-count
check.  A register-file load of one RB reads its SRAM for 128 cycles, one word
a cycle, and sends word w to tile w/16 over the write half of the feeder bus.
Loads have priority over estimate writes.

Each tile's register file has two banks.  The jobs of an RB read one bank while
the next RB is loaded into the other, and the banks alternate from RB to RB.
A load into a bank starts only after every job that reads that bank has
finished walking.

Schedule of an RB
^^^^^^^^^^^^^^^^^

The sequencer takes the RB's first sample beat, latches the context and, if
gram_enable is set, issues the Gram job.  MF jobs follow, one for each RE as
soon as its 8 beats are in the RE assembly FIFO and the tiles are free.  A tile
takes its next job 8 cycles after an MF job and 36 cycles after a Gram job.
At 8 lanes an RB of N data REs with Gram therefore takes 8N + 36 cycles.  The
sample input stops for 36 cycles in each such RB.

The next RB is loaded during the current one.  At a group boundary the lead
rule of the Interface document makes the next group's estimates complete
before the last RB of the current group starts, and the first load of a group
is hidden as well.  A load stays hidden only while an RB lasts longer than the
load.  An RB of fewer than about 12 REs (8N + 36 below 128 cycles plus the
issue latency) makes the next RB wait for its load, which costs throughput
only.

Outputs
^^^^^^^

The collector registers tile 7's chain_out and sorts each token by its tag.
MF results and responses go to the MF FIFO, which feeds m_mf.  Gram entries go
to the Gram buffer, which releases each RB to m_gram at its 36th entry.  The
sequencer holds one credit for each free MF FIFO entry and issues an MF job
only with 8 credits in hand (1 for a response).  It issues a Gram job only
when the Gram buffer has a free RB slot.  Neither output can overflow
under backpressure, and the inputs stop instead.

Tile, gme_tile
--------------

.. list-table::
   :header-rows: 1
   :widths: 18 66 16

   * - Unit
     - Contents
     - Flops (estimate)
   * - Port registers
     - Every functional input is registered at its pin and every output comes
       from a register, so paths between the top and a tile run from register
       to register.  scan_en and test_mode are static in mode func and are not
       registered.
     - 340
   * - Register file
     - Two banks of 1,024 bits (8 antennas by 8 layers by int8 I and Q).  One
       64-bit write port with one clock gate per word (16 words a bank), and
       two 128-bit read ports of one layer row each.  Jobs read the bank named
       in their slot.
     - 2,048
   * - Operand stage
     - Read mux (bank and layer, 16 to 1) into registered operands A and B of
       128 bits each.  B holds the sample in an MF job and row j in a Gram job.
     - 256
   * - Lanes
     - Eight complex multipliers, each with four registered 8 by 8 signed
       products.
     - 512
   * - Adder tree
     - Conjugate combine and first adder level in one stage, the last two
       levels in the next, giving the 20-bit contribution.
     - 184
   * - Chain
     - chain_in register, 24-bit I and Q adders, chain_out register.  The
       valid and tag pass through the same two registers.
     - (port registers)
   * - Job control
     - Starts on a feed slot, walks 8 layers or 36 entries, and drives the
       read addresses one cycle ahead of the operand stage.
     - 40

The tile holds about 3,400 flops.

Top, gme_top
------------

.. list-table::
   :header-rows: 1
   :widths: 18 66 16

   * - Unit
     - Contents
     - Flops (estimate)
   * - Sample input
     - Skid buffer of two beats at the west pins, with s_sample_tready from a
       register.  Configuration beats are passed to the decoder.
     - 280
   * - RE assembly FIFO
     - 12 beats.  An RE is issued only when its 8 beats are present.  The beat
       count restarts at every s_sample_tlast of a sample beat, and
       configuration beats take no part in assembly.  A partial RE is dropped
       and STATUS.partial_re is set.
     - 1,550
   * - Configuration decoder
     - Decodes packets, holds the registers of the Interface document and
       passes each response to the sequencer.
     - 200
   * - Estimate input
     - Skid buffer at the west pins, framing check and slot-parity lock.
       Writes the corner-turn buffer.
     - 150
   * - Corner-turn buffer
     - Four fakeram_256x64 with their write counters and the load reader.
     - 150
   * - Sequencer
     - RB contexts (mask, gram_enable, exponents), estimate groups,
       register-file banks, output credits and sample-stream sync.  Issues
       Gram, MF and response slots and drives tile 0's chain_in.
     - 450
   * - Feeder bus
     - One register stage under each tile, 223 bits a stage.  A job slot
       (one-hot tile select, kind, bank, 8 mask bits, 128-bit beat) and a
       register-file write (one-hot tile select, bank, address, 64-bit word).
     - 1,780
   * - Collector
     - Registers tile 7's chain_out and steers each token by its tag.
     - 130
   * - MF FIFO
     - 40 entries of 58 bits (the fields of an m_mf beat that are not
       constant zero), feeding m_mf.
     - 2,780
   * - Gram buffer
     - Two fakeram_256x64 holding eight RBs in issue order, and the m_gram
       output stage.
     - 250
   * - Reset
     - Two-stage synchronizer, port-gate register and distribution tree.
     - 20

The top holds about 7,700 flops of its own.

Sizing parameter LANES
----------------------

LANES is the number of complex multipliers in a tile.  Eight are planned, and
the first synthesis at 8 lanes decides whether 6 or 7 are taken instead.
With fewer lanes the 64 (layer, antenna) products of an MF job are numbered
p = 8l + a and taken in that order, LANES a cycle.  Step s takes products
s x LANES to s x LANES + LANES - 1.  A step then spans at most two layers, the
tree is split at the layer boundary, and read ports A and B deliver rows l and
l+1 while the sample comes from the sample register.  A Gram entry takes two
steps below 8 lanes, because a single step could need three layer rows.  The
first step takes antennas 0 to LANES - 1 of rows i and j, and the second the
rest.

.. list-table::
   :header-rows: 1

   * - LANES
     - MF steps per RE
     - Step in which layers 0 to 7 complete
     - Gram steps per entry
   * - 8
     - 8
     - 0, 1, 2, 3, 4, 5, 6, 7
     - 1
   * - 7
     - 10
     - 1, 2, 3, 4, 5, 6, 7, 9
     - 2
   * - 6
     - 11
     - 1, 2, 3, 5, 6, 7, 9, 10
     - 2

Layer l completes in step floor((8l + 7) / LANES), and no step completes two
layers.  Below 8 lanes the two parts of a split output are joined in one extra
register stage.  The contribution for output o, completed in step c, then
meets its token at edge n + 6 + c instead of n + 5 + c.  The tile accepts its
next job ceil(64 / LANES) steps after an MF job and 72 steps after a Gram
job.  The model follows this schedule at every lane count.  The RTL
implements all three, and the chosen count, 8, is the one built.

Throughput
----------

A 100 MHz NR carrier at 30 kHz subcarrier spacing has 273 RBs, and a slot of
0.5 ms has 14 symbols.  With two DMRS symbols an RB carries 12 x 12 = 144 data
REs in a slot.  One carrier then needs 273 x 144 x 2,000 slots a second, which
is 78.6 M data RE/s, and it leaves 0.5 ms / 273 = 1,831 ns for each RB.  At
1.0 GHz that is 1,831 cycles.

.. list-table::
   :header-rows: 1

   * - LANES
     - Cycles per RE
     - Gram cycles per RB
     - Cycles per RB of 144 REs
     - Share of 1,831 cycles
     - Data RE/s
   * - 8
     - 8
     - 36
     - 1,188
     - 65%
     - 121 M (125 M without Gram)
   * - 7
     - 10
     - 72
     - 1,512
     - 83%
     - 95 M
   * - 6
     - 11
     - 72
     - 1,656
     - 90%
     - 87 M

Every accepted lane count meets the need.  With a single DMRS symbol (156 data
REs an RB) the 6-lane schedule still fits, at 1,788 of the 1,831 cycles.  The
register-file load (128 cycles an RB), the estimate writes (128 beats an RB)
and the Gram output (36 beats an RB) run beside the jobs and add no cycles
while the lead rule is kept.

Buffer depths
-------------

RE assembly FIFO
^^^^^^^^^^^^^^^^

An RE is issued only when all 8 of its beats are present, so the FIFO must
hold a whole RE while the next one arrives at a beat a cycle.  Two more beats
arrive between the last beat of an RE and the departure of its first beat to
the feeder bus.  Two further beats arrive after the FIFO fills, while the full
condition reaches the pin through the tready register.  The skid buffer covers
the pin register itself.  The FIFO therefore holds 8 + 2 + 2 = 12 beats, which
keeps the input running at a beat a cycle between Gram jobs.  During a Gram job
the FIFO fills and s_sample_tready falls.

MF FIFO
^^^^^^^

The MF FIFO is sized by the credit loop.  The stages below are counted at 8
lanes for the last beat of an RE issued at edge t.  The credit return stages
depend on placement and are estimates.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles
   * - Issue to tile 7 sampling its slot (t + 15)
     - 15
   * - Tile 7 to chain_out of output 7 (n + 6 + 7)
     - 13
   * - Collector register and FIFO write
     - 2
   * - FIFO read into the output register
     - 1
   * - Credit return across the row to the sequencer
     - 4
   * - Loop for the last beat of an RE
     - 35

At one beat a cycle about 35 beats are in the loop.  In simulation the
workload kept its full rate with 35 entries and lost 3% with 34, so the FIFO
has 40 entries, which leaves room for five more credit-return stages if the
layout needs them.

Corner-turn buffer
^^^^^^^^^^^^^^^^^^

The buffer holds two groups, because under the lead rule a group's estimates
are written while the previous group still has RBs to load.  It needs 2
groups x 4 RBs x 128 words of 64 bits, which is 1,024 words.  Four
fakeram_256x64 provide them, SRAM r holding RB r of both group parities (2 x
128 words).  Splitting by RB means that a load of RB r holds only SRAM r, and
estimate writes to the other three go on.  Estimates of a further group wait
(s_est_tready low) until the loads of the group with the same parity are done.

Gram buffer
^^^^^^^^^^^

The collector writes an RB's 36 entries in 36 consecutive cycles, and the
buffer holds eight RBs, which is two full groups.  The collector gives each RB
the next of eight slots in issue order, and consecutive slots alternate
between the two fakeram_256x64.  An SRAM thus holds four RBs at address {slot,
i, j}, 4 x 64 words with 36 of each 64 in use.  The reader may lag the
collector by up to eight RBs before the sequencer holds Gram jobs back.
Collector writes cannot wait, so a read gives way when it needs the SRAM being
written.  That happens only while the reader is two RBs behind, and m_gram
then pauses for up to 36 cycles.

Number widths
-------------

A real 8 by 8 product lies between -16,256 and 16,384.  One part of a complex
product sums two of them and reaches 32,768 = 2^15 when all four inputs are
-128, which needs 17 signed bits.  The tile sums 8 lanes (2^18, 20 bits), and
the chain sums 8 tiles (2^21, 23 bits).  Results
are carried in 24 bits, one more than the largest sum needs.  The chain's
modulo-2^24 additions never wrap, and every result is exact without rounding
or saturation.  Exponents are 4 bits on each input, and the sums of two
(sample plus estimate for z, twice the estimate for G) reach 30 in 5 bits.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Largest magnitude
     - Signed bits
   * - Input mantissa
     - 128
     - 8
   * - Lane product, I or Q
     - 2^15
     - 17
   * - Tile contribution
     - 2^18
     - 20
   * - Total over 64 antennas
     - 2^21
     - 23, carried in 24

Size
----

.. list-table::
   :header-rows: 1

   * - Level
     - Flops (estimate)
     - Cells (estimate)
     - Cells after synthesis
     - Logic cells placed (run M2)
   * - gme_tile
     - 3,400
     - 26,000
     - 28,969
     - 27,471
   * - gme_top, own logic
     - 7,700
     - 14,000
     - 23,846
     - 22,144
   * - Engine, 8 tiles and the top
     - 34,900
     - 222,000
     -
     - 241,912

Besides its flops, the tile's cells are mostly the 32 multipliers, the two
read muxes and the adders.  The tile synthesizes to 28,969 cells at 8 lanes,
11% above the estimate, and the top to 23,846, 70% above.  The top's excess
is the MF FIFO (40 entries of 65 bits) and the RE assembly FIFO (12 beats of
136 bits), which are built in flops.  Their 4,200 flops are in the flop
estimate, but each flop needs a write-enable mux and every bit a 40-way or
12-way read mux, about 8,000 cells that the cell estimate did not allow for.
The planned size is therefore the
measured one: about 29,000 cells a tile and 24,000 at the top after
synthesis, and about 242,000 logic cells placed in the engine.  The placed
counts are sign-off's, after the scan swap, clock trees, repair and hold
buffers, without fill, tap and decap cells.  The engine's 241,912 count the
tile once for each of its eight instances.

The cells figure in the limits is not the planned size.  It is a ceiling on
synthesis, set at twice each level's estimate (52,000 for gme_tile and 28,000
for gme_top) because synthesis settings alone move the count by about half,
and the size check allows up to 1.5 times it.

Floorplan
---------

Tile
^^^^

The tile is about 57 by 114 um.  Its 3,400 scan flops take about 0.36 um^2
each (SDFHx1) and its other 22,600 cells about 0.11 um^2 on average, which is
about 3,700 um^2 of cells.  At 58% utilization this needs about 6,400 um^2,
and a tile twice as tall as wide is then 57 by 114 um.  The core area is fixed
after the first synthesis from the final standard-cell area.  That synthesis
gave 3,701.5 um^2 (28,969 cells), and with the scan swap and 10% for repair,
clock tree and hold buffers the final cells come to about 4,354 um^2.  At 58%
the die is 62.64 by 125.28 um and the core 60.48 by 123.12 um (run P6).

The chain crosses the tile low, near the south edge, from west to east, and
the chain adder sits next to the chain pins.  The register file sits above
the south pins, and the lanes and adder tree fill the middle.

.. list-table::
   :header-rows: 1
   :widths: 12 48 10 30

   * - Edge
     - Pins
     - Layer
     - Placement
   * - West
     - chain_in_valid, chain_in_tag, chain_in_data
     - M4
     - From 6 um above the south edge, in bit order, every third track
   * - East
     - chain_out_valid, chain_out_tag, chain_out_data
     - M4
     - Each bit on the same track as its chain_in bit
   * - South
     - core_clk
     - M5
     - Middle of the edge
   * - South
     - rst_n, feed_*, rf_*, scan_en, test_mode, scan_in, scan_out
     - M5
     - Beside the clock pin, under the logic that they feed
   * - Top layer
     - VDD, VSS
     - M6
     - The power straps are the pins

Matched tracks let a chain wire cross the channel between two tiles straight
on M4.  For the same reason every tile is placed unmirrored.  Tile signals and
power use M1 to M6.

Top
^^^

The top is about 530 by 180 um.  The eight tiles sit in a west-to-east row
with channels of 4 to 6 um (at most 10 um), which is 8 x 57 + 7 x 5 = 491 um.
With the tile at 62.64 by 125.28 um and 4.32 um channels, the die is 556.4 by
187.9 um (run T3).
A column of about 20 um at each end holds the port registers, which gives the
width.  The height is the tile's 114 um, the 42 um of an SRAM and a band of
about 24 um between them.  The top's own cells need only about 4,100 um^2, and
the size follows from the row of tiles and the SRAM height.

The SRAMs stand on the south edge with their pins facing their logic, the four
corner-turn SRAMs under tiles 0 and 1 near the west inputs and the two Gram
SRAMs under tile 7 near the east outputs.  A fakeram_256x64 is 16.7 by 42 um
with every signal pin on one 42 um side, on M4.  Each SRAM is therefore placed
R0 or MY, and the corner-turn SRAMs stand as two pairs facing each other
across their logic.  The SRAMs are not turned by 90 degrees, because their M4
power straps would then run parallel to the M5 straps that feed them.

The band between the SRAMs and the tiles holds the feeder bus stages (one
under each tile), the sequencer, the decoder and the collector.  The channels
between tiles are kept free of top cells, and chain hold is therefore fixed
inside the tile (see Timing budgets).

.. list-table::
   :header-rows: 1
   :widths: 12 48 10 30

   * - Edge
     - Pins
     - Layer
     - Placement
   * - West
     - s_sample_*
     - M4
     - Level with the band where the feeder bus starts
   * - West
     - s_est_*
     - M4
     - Below the sample pins, next to the corner-turn SRAMs
   * - East
     - m_mf_*, m_gram_*
     - M4
     - Level with the collector and the Gram SRAMs
   * - South
     - core_clk
     - M5
     - Middle of the edge
   * - South
     - rst_n, scan_en, test_mode, scan_in, scan_out
     - M5
     - Along the edge, scan pins in chain order

Top signals use M1 to M7, and only M7 crosses over the tiles.  M8 and M9 carry
the power mesh.

Clocking
--------

There is one clock, core_clk, at 1.0 GHz in mode func and 100 MHz in mode
shift.  Its pin is at the middle of the south edge at both levels, where the
top tree reaches both ends of the row over the same distance.  The insertion and
skew budgets are split between the levels as follows.

.. list-table::
   :header-rows: 1

   * - Item
     - Limit
     - Aim
   * - Tile clock pin to any flop
     - 350 ps
     - 300 ps
   * - Skew inside a tile
     - 80 ps
     - 60 ps
   * - chain_in and chain_out registers of one tile
     - within 20 ps
     -
   * - Tile clock pins at the top
     - within 15 ps
     -
   * - Top clock pin to any flop, tiles included
     - 600 ps
     -
   * - Skew at the top, tiles included
     - 100 ps
     -

The top tree reaches the tile pins within 250 ps at the tile's limit, and
within 300 ps at its aim.  The skew at the top is the spread inside a tile,
plus the spread of the tile pins, plus the offset of the top's own flops from
the tiles' flops.  At the aim this is 60 + 15 ps, which leaves 25 ps for the
top's flops.  A tile at its 80 ps limit would leave 5 ps, which is why the
tile aims at 60 ps.  The top skew has two floors: the tiles' floor of tile
skew plus tile pin spread, and the span of the top's own flops.  At SS it must
stay within 2 ps of the larger floor and never exceed 90 ps.  With the tile
skew of release 1.2 (73.5 ps at SS) the tiles' floor is the larger, and the
top's own flops lie inside the tiles' flop range.  The top's own flops span
76.1 ps at SS in run M6, so a tile skew below about 61 ps (with the tile pins
15 ps apart) leaves them to set the figure.  The top's tree takes the tile's flop range as the views time
it: from an undriven clock pin, without the driving cell that the tile's own
constraints put on core_clk, at the transition that the buffer below each
tile pin gives it (20 ps at SS, 12 ps at FF).  The tree brings the middle of
its own flops' range to the middle of the tiles' range at SS, both taken from
the earliest early to the latest late arrival without derates, as the
project's clock targets take them.  Each SRAM clock passes the clock gate of
the SRAM's wrapper, which stands beside the SRAM's clock pin, and the gate is
balanced so that the SRAM clock pin meets the top flops that drive and read
it.

Timing budgets
--------------

Setup is signed off at SS (0.63 V, 100 C) and hold at FF (0.77 V, 0 C), each
mode at both corners, with 5% OCV early and late on cells and nets.  Clock
uncertainty is 30 ps for setup and 10 ps for hold in both modes.  SLVT cells
are at most 28% of the cells at each level.  Port budgets count from the mean
clock arrival at the registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside, max
     - Inside, after uncertainty
     - Outside, min
   * - s_sample_* inputs and s_sample_tready
     - 650 ps
     - 320 ps
     - 0
   * - s_est_*
     - 450 ps
     - 520 ps
     - 0
   * - m_mf_*, m_gram_*, their treadys included
     - 400 ps
     - 570 ps
     - 0
   * - Tile rst_n, feed_*, rf_*
     - 600 ps
     - 370 ps
     - 0
   * - Tile chain_out_*
     - 670 ps
     - 300 ps
     - 0
   * - Tile chain_in_*
     - 300 ps
     - 670 ps
     - t_co - 69 ps (below)
   * - All ports in mode shift
     - 5.0 ns
     -
     - 0

The 650 ps sample budget leaves room for little more than the pin register,
which is why the 128-bit beat reaches the tiles through the pipelined feeder
bus.  Every tile port has a register at the pin.  The top's feeder stage under
the tile gets 600 ps of the period, and the tile 370 ps.  A chain hop is split
unevenly: the chain_out register drives its pin directly and needs well under
300 ps, while the chain_in path holds the hold buffers of the next section.
With 600 ps outside, as first planned, those buffers left the chain_in paths
30 ps short of setup at SS after the tile's clock tree.

Chain hold
^^^^^^^^^^

A chain hop runs from one tile's chain_out register to the next tile's
chain_in register across an empty channel.  At FF it has about 76 ps of data
delay against 10 ps of hold uncertainty and about 34 ps of OCV on the unshared
clock path.  The two registers may differ by the 20 ps allowed between the
chain registers of one tile plus the 15 ps between tile clock pins.  The
tile's SDC therefore gives chain_in a minimum input delay of t_co - 20 - 15 -
34 ps, where t_co is the tile's own fastest chain_out clock-to-output at FF.
With t_co of about 26 ps (estimate) this is about -43 ps.  Hold repair then
puts the delay inside the tile, at chain_in, and the channel needs no cells.

Tile model
^^^^^^^^^^

The top is timed with the tile's Liberty models, which must agree with flat
timing within 10 ps on every tile-boundary path.  An extracted model may hold
the tile's clock insertion inside fixed check values, where the top's 5% OCV
does not reach it.  Paths ending in a tile would then read about 17 ps (setup
at SS) and 11 ps (hold at FF) kinder on the model than flat, which is 5% of
the tile's insertion.  Each view is written from the routed tile in a session
of its own, one corner at a time, with no driving cell on the clock.  The
model-versus-flat comparison measures the gap on the first views.  Where it
is found, the top's SDC adds it back as clock uncertainty on each tile's
core_clk pin, per corner and with a written reason.

Power
-----

The static IR-drop limit of 3% per rail is shared between the levels, because
their drops add.  The tile is allowed 0.5% and the top 2.5%, which is 3.5 mV
and 17.5 mV at the typical 0.70 V.  The tile is measured fed at its M6 pins.
The top is measured fed at points along its M9 straps under each bump, and not
over all its straps, which would hide the drop.  Each SRAM is taken at 3 mW,
18 mW for the six, and the cell power comes from the top testbench's workload
run.

The tile's grid ends in M6 straps, which are its power pins.  The top's M8 and
M9 mesh feeds M7 straps, which connect to the tiles' M6 pins, and M5 straps
over the SRAMs, which connect to their M4 pins.

Test
----

The design has full scan.  The flow swaps flops to SDFH scan flops after the
floorplan and stitches the chains by location after global placement.  A tile
has 4 chains and the top 16, each top chain holding two tile chains and a
segment of the top's registers.  Every chain stays under about 2,500 flops,
and the chains of a level are balanced within 10%.

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops (estimate)
     - Number
     - Flops a chain
   * - Tile
     - 3,400
     - 4
     - 850
   * - Top segments
     - 7,700
     - 16
     - 480
   * - Top chains, 2 tile chains and a segment
     - 34,900
     - 16
     - 2,180

The chain limit holds while a tile has fewer than about 4,000 flops, since the
top's segments cannot shrink below their share.  A full load takes about 2,200
cycles, 22 us at 100 MHz.

Clock gates are explicit RTL instances of gme_clock_gate, a wrapper around
ICGx1_ASAP7_75t_R, with SE on scan_en.  Every gated register therefore
shifts.  The reset synchronizer is bypassed when test_mode is 1.  There are
two modes, func with scan_en and test_mode at 0, and shift with both at 1.  The
flow's SDC leaves both pins free, so that shift paths get hold repair and gated
registers stay timed.  Case analysis is applied only in the sign-off SDC of
each mode.  In the RTL scan_in is unread and scan_out is tied low, and the
chains exist only in the layout.

Reset
-----

There is one clock domain and one reset.  A reset always covers the whole
engine, tiles included.  rst_n is asynchronous at the pin and passes a
two-stage synchronizer, bypassed in test_mode.  A registered tree distributes
it as a synchronous reset to the top's registers and to each tile's rst_n pin.

A port-gate register, fed from the synchronized reset, holds both treadys and
both output tvalids low.  It closes the ports at a clock edge before the tree
puts any logic into reset, and it opens them only after the deepest branch of
the tree, tiles included, has left reset.  No port can therefore transfer
while the logic behind it is in reset, and the edge-by-edge behaviour is
given in the Interface document, section Reset.  Control state, valid bits,
counters, the configuration registers and the output sideband bits
(m_mf_tlast, m_mf_tuser, m_gram_tlast) are reset.  Datapath registers, FIFO
storage and the register files are not.

After reset, and after a framing error, both inputs drop beats up to the next
slot start.  The estimate input locks at its first slot start and records the
slot parity from tuser[7].  The sample input resumes at a slot start of the
same parity once the estimate input has locked, and drops that slot otherwise,
setting STATUS.resync.  The lead rule keeps the estimates at most one slot
ahead of the samples, and one parity bit is enough to pair them.  Configuration
packets are not dropped.  While the sample input drops, they are decoded,
applied and answered as between RBs.
