Integration notes
=================

gme_top is one Junco-GME engine, and the chip places four of them, one for
each 100 MHz carrier.  Each engine takes samples and channel estimates from
the receive buffer on its west edge and delivers matched-filter and Gram
results to the detector on its east edge.  It has one clock, one reset and
four AXI4-Stream ports, and it is configured through its own sample stream.
Inside, eight instances of the hardened tile gme_tile sit in a west-to-east
row and pass partial sums east on the chain.  A chip team either drops in
the whole top or arrays the tile in a product of its own, and this document
serves both.  Fields, registers and the edge-by-edge behaviour are defined in
the Interface document.

Measured figures stand in tables, and each table names the run that made
them.  They come from run M4, commit 1e2e091, the closing ``make signoff``
from a clean checkout, unless a table says otherwise.  Figures marked as estimates
are the plan's, or rest on the SRAM's typical-only model (see Known limits).

Main after release 1.2
----------------------

Main is signed off by run J6 (commit c07f2ea), and the project's own targets
are met.  The ports, registers and ID (0x474D4503) are those of release 1.2.
What an integrator sees differently:

- Resynchronization frees the estimates held for a slot whose sample slot
  start was dropped, was a framing error, was not seen after reset or is
  missing, and a paired group that the sample stream cuts short no longer
  holds the groups after it, so the engine resumes on every upstream fault
  that keeps the lead rule.  At most one slot beyond the rest of the current
  one is dropped (Interface, section Resynchronization).  The lead rule now
  says that the first estimate beat of slot S+1 is not offered before slot
  S's first sample beat has been taken.
- Estimates are taken earlier than in release 1.2: a paired group frees its
  group slot once its loads begin, and an RB's estimates wait only while
  both halves of their SRAM hold RBs not yet loaded.
- Timing, signed off in run J6: setup +4.52 ps at SS, hold +12.8 ps at FF
  and +23.5 ps at TT.  The tile: setup +24.2 ps, hold +5.32 ps.
- Power at the workload (sign-off, TT): gme_top 114.33 mW with its tiles and
  SRAMs, gme_tile 9.85 mW at tiles[0], and the eight tile copies with their
  own activity 80.98 mW (``make power-copies``).  The SRAM clocks are gated
  by their enables.  IR drop of the top: 1.19% on VDD and 1.36% on VSS.
- Clock: insertion 438.6 ps and skew 67.1 ps at SS, 278.6 ps and 50.4 ps at
  FF, tile clock pins 8.8 ps (SS) and 9.7 ps (FF) apart (own script).  The
  top registers lie within the tiles' flop range at SS, so the skew stands
  at the tiles' own span.  Clock slew at the flops 41.6 ps at TT
  (sign-off), against the limit of 60 ps.
- The tables below that name runs M4 or M6 give those runs' figures, and the
  figures of run J6 are the ones above.

Release 1.2
-----------

Release 1.2 is commit 9ed98e1.  It is built from RTL again in run M6
(commit 9c0f93e, the same RTL, constraints and flow) and signed off on that
build in run M7.  The ports and
every register but ID are those of release 1.1; ID reads 0x474D4503.  What
an integrator sees differently:

- After power-up, a reset pulse of any length acts as one of at least four
  cycles: both
  treadys and both output tvalids are low from A4 to R5, R1 no earlier than
  A5 (Interface, section Reset).
- The tile views carry VDD and VSS as pg_pin groups with every signal pin
  related to both, and clock transition tables from 10 ps.
- Timing and power, signed off in runs M6 and M7: setup +11.2 ps at SS, hold
  +5.11 ps at FF and +14.3 ps at TT, 142.90 mW at the workload, clock skew
  86.5 ps at SS and 60.3 ps at FF, tile clock pins 13.1 and 13.6 ps apart,
  insertion 457.1 ps at SS.
- The top's scan chains hold 2,250 or 2,251 flops each, so a full load takes
  2,251 shift cycles.

Release 1.1
-----------

Release 1.1 is an ECO on the routed top of release 1.0.  It adds the
read-only ERRORS register at 0x7 and reads ID as 0x474D4502 (Interface,
Registers); the ports, every other register and the tile are unchanged.
What an integrator sees differently:

- Top scan chain 3 holds the 32 new registers: 2,280 flops against 2,247 or
  2,248 on the other 15 chains, so a full load takes 2,280 shift cycles.
- The top's netlist, GDS and SPEF are those of the patched top.
  In release 1.1's commit (f287bf4) ``make handoff`` builds release 1.1's
  views, and ``make handoff RELEASE=1.0`` those of release 1.0 (both need the
  sign-off folders of ``make signoff``).  From release 1.2 on, ``make handoff``
  builds the views of the top that make builds from RTL.
- Timing and power of the patched top, signed off in run M5: setup +8.75 ps
  at SS, hold +5.16 ps at FF and +12.7 ps at TT, 142.52 mW at the workload,
  clock skew 96.0 ps at SS and 57.4 ps at FF, tile clock pins 11.7 and
  10.5 ps apart, the same clock figures as the rebuilt release 1.0 top of
  that build.

The tables below give release 1.0's figures (run M4) unless they name
another run.

Streams
-------

.. list-table::
   :header-rows: 1

   * - Stream
     - Peer
     - Edge
     - Data and user bits
     - Rate for one carrier
   * - s_sample
     - Receive buffer
     - West
     - 128 + 8
     - 629 M beats/s (8 an RE)
   * - s_est
     - Receive buffer
     - West
     - 64 + 8
     - 70 M beats/s (128 an RB)
   * - m_mf
     - Detector
     - East
     - 64 + 1
     - 629 M beats/s, and one beat a packet
   * - m_gram
     - Detector
     - East
     - 64
     - 20 M beats/s (36 an RB)

The rates assume 273 RBs of 144 data REs in each 0.5 ms slot.  Both inputs
are registered at the pins, and the outputs, including the two treadys that
the block drives, come from registers.

Receive buffer
^^^^^^^^^^^^^^

The receive buffer replays each slot one group at a time, as 68 groups of 4
RBs and one of 1 RB.  It marks group starts and slot starts on both streams and
gives every slot a parity bit on tuser[7].  The parity must alternate from one
slot to the next (for example the slot number modulo 2), because
resynchronization tells consecutive slots apart by it.

The buffer must keep the lead rule of the Interface document.  A group's
estimates are complete before the last RB of the previous group starts on the
sample stream, and the estimates of slot S+1 do not start before the first
sample beat of slot S.  Later estimates are waited for with s_sample_tready
low, at a cost in throughput only, but resynchronization after an error is
correct only while the rule holds.

Configuration
^^^^^^^^^^^^^

Configuration packets are single beats on the sample stream with tuser[4] and
tlast set, sent between RBs.  Each packet is answered by one beat on m_mf with
m_mf_tuser set, behind every output of the REs sent before the packet.  A
packet found inside an RB is answered with status in_rb and not applied.  A
write takes effect from the next RB that starts on the sample stream.
Packets are answered in every state outside reset, including while the inputs
drop beats after reset or a framing error, and control software can configure
the engine before the first slot.  Responses carry the packet's tag, and
software matches them by it.

Detector
^^^^^^^^

The detector may apply backpressure on either output at any time.  No beat is
lost or repeated, and the inputs stop when the output buffers are full.  m_mf
carries eight beats an RE, layers 0 to 7, interleaved with response beats that
m_mf_tuser marks.  m_gram carries the 36 entries of the upper triangle of each
RB for which Gram was enabled, and the detector forms the lower triangle by
symmetry.  When the detector lets m_gram fall two RBs behind, m_gram can pause
for up to 36 cycles while the collector writes the Gram buffer.  Results are
exact 24-bit I and Q with a 5-bit exponent.

With both outputs ready, the first m_mf beat of an RE follows the last sample
beat of that RE by about 26 cycles (estimate).

Outlines and pins
-----------------

Both levels are rectangles with the origin at the south-west corner.  Signal
pins sit on the die edge, horizontal pins on M4 on the west and east edges and
vertical pins on M5 on the south edge.  No pin is placed on the north edge.
The pin order of each level is set in its floorplan script,
``flow/gme_top/floorplan.tcl`` and ``flow/gme_tile/floorplan.tcl``, which
find the ports by name, sort each bus in bit order and spread the pins evenly
over the free tracks of their span.  The tile's LEF holds its pin shapes.  No
abstract of the top is shipped, so the top's table below, read from its final
DEF, is its pin map.

Top
^^^

.. list-table:: gme_top outline and macros, run M4, commit 1e2e091
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Die
     - 556.416 x 187.920 um
   * - Core
     - 552.096 x 183.600 um, 2.16 um from each edge
   * - Tiles
     - tile k at x = 12.528 + 66.960 k um, y = 60.480 um, orientation R0
   * - Channels between tiles
     - 4.32 um
   * - Corner-turn SRAMs
     - four fakeram_256x64 (16.72 x 42.0 um) at x = 28.188, 60.588, 92.988
       and 125.388 um, y = 2.160 um, orientation R0
   * - Gram SRAMs
     - two fakeram_256x64 at x = 481.248 and 512.568 um, y = 2.160 um,
       orientation MY
   * - Routing layers
     - M1 to M7 for signals, M8 and M9 for the power mesh
   * - Power pins
     - VDD and VSS as vertical M9 straps over the height of the core

.. list-table:: gme_top pins, run M4, commit 1e2e091
   :header-rows: 1
   :widths: 10 8 52 30

   * - Edge
     - Layer
     - Ports, in order from south to north or from west to east
     - Span (um)
   * - West
     - M4
     - s_est_tdata[0] to [63], s_est_tlast, s_est_tready, s_est_tuser[0] to
       [7], s_est_tvalid
     - y = 3.132 to 43.116
   * - West
     - M4
     - s_sample_tdata[0] to [127], s_sample_tlast, s_sample_tready,
       s_sample_tuser[0] to [7], s_sample_tvalid
     - y = 45.132 to 123.084
   * - East
     - M4
     - m_gram_tdata[0] to [63], m_gram_tlast, m_gram_tready, m_gram_tvalid
     - y = 3.132 to 43.116
   * - East
     - M4
     - m_mf_tdata[0] to [63], m_mf_tlast, m_mf_tready, m_mf_tuser,
       m_mf_tvalid
     - y = 45.132 to 123.084
   * - South
     - M5
     - scan_en, rst_n, core_clk, test_mode
     - x = 276.684 to 279.708 (core_clk at 278.700)
   * - South
     - M5
     - scan_in[c] and scan_out[c], 1 um apart, under tile c/2 (rounded
       down), in its west half for even c and its east half for odd c
     - x = 27.660 (scan_in[0]) to 528.684 (scan_out[15])

The estimate pins face the corner-turn SRAMs that they write, and the sample
pins the feeder band and the foot of tile 0, where the skid buffer and the RE
assembly FIFO sit.  On the east edge the Gram pins face the Gram SRAMs and
the MF pins the collector at the foot of tile 7.  The clock is at the middle
of the south edge, where the top's tree reaches both ends of the row over the
same distance.

Tile
^^^^

.. list-table:: gme_tile outline, run M4, commit 1e2e091
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Die
     - 62.64 x 125.28 um
   * - Core
     - 60.48 x 123.12 um, 1.08 um from each edge
   * - Routing layers
     - M1 to M6, all blocked in the LEF
   * - Power pins
     - VDD and VSS as horizontal M6 straps across the core, 5.4 um apart
       for each net

.. list-table:: gme_tile pins, run M4, commit 1e2e091
   :header-rows: 1
   :widths: 10 8 52 30

   * - Edge
     - Layer
     - Ports, in order from south to north or from west to east
     - Span (um)
   * - West
     - M4
     - chain_in_data[0] to [47], chain_in_tag[0] to [15], chain_in_valid,
       one pin on every third track (0.144 um)
     - y = 5.964 to 15.180
   * - East
     - M4
     - chain_out_data[0] to [47], chain_out_tag[0] to [15],
       chain_out_valid, each at the y of its chain_in bit
     - y = 5.964 to 15.180
   * - South
     - M5
     - feed_valid, feed_gram, feed_bank, feed_data[0] to [127],
       feed_mask[0] to [7], with scan_in[0] and scan_out[0] after
       feed_data[31] and scan_in[1] and scan_out[1] after feed_data[100]
     - x = 1.980 to 31.212
   * - South
     - M5
     - core_clk
     - x = 31.308
   * - South
     - M5
     - rst_n, rf_we, rf_bank, rf_addr[0] to [3], rf_wdata[0] to [63],
       scan_en, test_mode, with scan_in[2] and scan_out[2] after
       rf_wdata[10] and scan_in[3] and scan_out[3] after rf_wdata[46]
     - x = 31.404 to 60.636

The tile's pins follow its data flow.  The chain crosses the tile low, so the
chain pins start 6 um above the south edge, next to the chain adder.  They
take every third M4 track, because with two tracks from 3 um the chain_in hold
buffers and the feeder pins crowded the south-west corner and global routing
overflowed there.  On the south edge the feeder inputs take the west half and
the register-file writes, reset and test pins the east half, with core_clk
between them.  Scan pins k sit at the foot of
the k-th quarter of the edge, where chain k is stitched.  The south pins keep
off the M5 tracks of the power straps and their neighbours, because pins on
the straps had to leave on another layer below the rail vias and detailed
routing stalled there.

Chain pins and channels
^^^^^^^^^^^^^^^^^^^^^^^

chain_out of tile k feeds chain_in of tile k+1, bit for bit.  Each chain_out
bit lies on the M4 track of its own chain_in bit, so two tiles placed side by
side in the same orientation join every chain bit with a straight M4 wire
across the channel.  A row of tiles must therefore be placed unmirrored (R0)
and at one y, with tile origins on the top's M4 tracks in y and on its site
and M5 pitch in x.  The top places its origins on multiples of 2.16 um in y
and 0.432 um in x for this reason.

The channel between two tiles is at most 10 um wide and holds no cells.  The
top blocks placement there, so chain hold is fixed inside the tile.  The
tile's constraints give chain_in a minimum input delay of -21 ps, which is
the tile's own fastest chain_out clock-to-output at FF less 20 ps between the
chain registers of one tile, 15 ps between neighbouring tile clock pins and
34 ps of OCV on the unshared clock path.  Hold repair then puts the delay at
chain_in.  A product that arrays the tile must keep its channels free of
cells, and its neighbouring tile clock pins within those 15 ps.

.. list-table:: Chain figures, run M4, commit 1e2e091
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - Channel between tiles
     - 4.32 um
   * - Fastest chain_out clock-to-output at FF, placed tile (the basis of
       the chain_in constraint, from the tile's placement, not run M4)
     - 47.8 ps
   * - Chain hops found in flat timing, worst hold slack at FF
     - 455 of 455, +82.4 ps
   * - Spread of the chain register clocks in one tile, flat, SS and FF
     - 16.45 ps and 15.88 ps
   * - Register stages from chain_in to chain_out
     - 2

Clock and reset
---------------

core_clk runs at 1.0 GHz in mode func and 100 MHz in mode shift.  Its pin is
at the middle of the south edge of both levels.  The top's insertion from
that pin to any flop is at most 600 ps, tiles included, with at most 100 ps
of skew, and the chip tree balances the four engines against it.  Port budgets
count from the register whose clock arrival is nearest the mean of the
level's registers, so the chip's timing of a port path must include the
block's insertion.

.. list-table:: gme_top clock, run M4, commit 1e2e091
   :header-rows: 1
   :widths: 50 16 16 18

   * - Figure
     - SS
     - TT
     - FF
   * - Mean register clock arrival, the top's own registers (sign-off)
     - 420.0 ps
     - 315.1 ps
     - 256.5 ps
   * - Latest flop, tiles included (target script, ideal edge at the pin)
     - 436.9 ps
     -
     - 279.5 ps
   * - Skew, tiles included (target script), limit 100 ps
     - 88.7 ps
     -
     - 62.0 ps
   * - Tile clock pins, earliest to latest (target script), limit 15 ps apart
     - 171.4 to 184.3 ps
     -
     - 111.8 to 124.8 ps
   * - Clock slew at the flops, at most (sign-off), limit 60 ps
     -
     - 42.4 ps
     -

The top balances its tree on the routed wires by threshold flavour, which
moves no wire.  The repair stage does it on the extracted routes before its
repair, and the hold stage again on the final routes.  First the tile tree's
lowest three levels are set so that the tile pins lie closest together at
SS and FF.  Then each equal level of the register tree (trunk, taps, groups
and the delay cells at one depth) and the tile tree's root are given one
flavour each, so that the top's own registers lie inside the tiles' flop
range.  In the hold stage, between these two steps, the cell that clocks the
earliest top register (a leaf buffer, or a clock gate that drives its
registers itself) takes the slower flavour and the one of the latest register
the faster, one step at a time, while the top registers' range at SS narrows
and every register pin below the cell keeps its slack.  The top loads SLVT
for these swaps only, since synthesis and repair may not use it.  In the closing run of release 1.2 (M6) the routes left the
tile pins 24.7 and 20.4 ps apart (SS and FF, early to late, without derates)
and the middle of the top registers 17 ps early of the middle of the tiles' range.  The repair stage's
swaps took the pins to 10.9 and 11.6 ps and the skew at SS from 97.3 to
85.4 ps, and the final targets read 13.1 and 13.6 ps and 86.5 ps.

A tile is clocked from an undriven core_clk pin in the views, and its
insertion depends on the transition at that pin.  From release 1.2 the
top's tree puts its own registers inside the tiles' flop range, taken at SS
from an undriven pin at the 20 ps that the buffer below each tile pin gives
it (release 1.0 aligned them to the tile's mean arrival at 75 ps).  An
integrator that arrays the tile must do the same, and must bring the tile
clock pins of a row within 15 ps of each other, or the chain hops lose the
hold margin above.  The tile's own reports drive
core_clk with the BUFx4 cell of its constraints, so their arrivals include
that cell's delay.  The tile's limits are 350 ps of insertion and 80 ps of
skew.

.. list-table:: gme_tile clock, pin to flops, run M4, commit 1e2e091
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Measurement
     - Earliest
     - Mean
     - Latest
     - Skew
   * - SS, undriven pin at 75 ps (6_final_clock_pin.rpt)
     - 201.3 ps
     - 230.8 ps
     - 257.8 ps
     - 56.5 ps
   * - SS, BUFx4 driver (6_final_func_ss.rpt)
     - 217.3 ps
     - 246.7 ps
     - 273.8 ps
     - 56.5 ps
   * - TT, BUFx4 driver (6_final_func_tt.rpt)
     - 158.0 ps
     - 181.1 ps
     - 201.1 ps
     - 43.0 ps
   * - FF, BUFx4 driver (6_final_func_ff.rpt)
     - 125.7 ps
     - 145.4 ps
     - 161.5 ps
     - 35.8 ps
   * - SS, ideal edge, latest late less earliest early (target script)
     - 179.2 ps
     -
     - 252.6 ps
     - 73.5 ps
   * - FF, ideal edge, latest late less earliest early (target script)
     - 110.5 ps
     -
     - 154.8 ps
     - 44.3 ps

Arrivals are midway between the early and late arrival of each flop, with the
tile's extracted parasitics, except in the last two rows.  The insertion
from an undriven pin was measured at SS only, so no figure of it exists at TT
or FF.

Reset
^^^^^

rst_n of the top is active low and asynchronous, and it can be asserted and
released in any cycle.  It must stay low for at least one clock period, or it
may be missed, and at power-up for at least four rising edges of core_clk.  Inside, it passes a two-stage synchronizer and a registered
tree, and the ports close before any logic enters reset.  In test_mode the
synchronizer is bypassed, and rst_n is then a synchronous input driven by the
tester.  The edges below are defined in the Interface document, section Reset,
where A1 is the first rising edge of core_clk at which rst_n is low and R1 the
first at which it is high again.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Edges
     - Ports
   * - A1 to A3
     - A transfer on any port can still complete.  Output beats not taken by
       A3 are lost.
   * - A4 to R5
     - Both treadys and both output tvalids are low, and no port transfers.
   * - After R5
     - s_sample_tready and s_est_tready are high, so a beat offered in the
       cycle after R5 is taken at R6.  Both inputs drop beats up to the next
       slot start, and configuration packets are answered.

A tile's rst_n is synchronous and registered at the pin.  When it is sampled
low at edge r, the job control, the pipeline's valid bits and
chain_out_valid are clear from edge r+1, and the first slot after release can
be sampled at the edge after the one that samples rst_n high (Tile interface,
section Reset).  The register file, the datapath and the chain's tag and data
are not reset.  In the top, each tile's rst_n comes from the registered reset
tree.

Port budgets
------------

Each port budget is the delay allowed outside the block, counted from the
register nearest the mean clock arrival of the level.  Both modes are signed
off for setup at SS (0.63 V, 100 C) and for hold at FF (0.77 V, 0 C), with 5%
OCV early and late on cells and nets and 30 ps (setup) and 10 ps (hold) of
clock uncertainty.  The SRAMs have only a typical view and are derated by 10%.
Case analysis stands only in the sign-off SDC of each mode, and the flow's own
SDC leaves scan_en and test_mode free.

.. list-table:: gme_top budgets (constraints/gme_top)
   :header-rows: 1

   * - Ports
     - func, max
     - func, min
     - shift, max and min
   * - core_clk period
     - 1.0 ns
     -
     - 10 ns
   * - s_sample_* inputs and s_sample_tready
     - 650 ps
     - 0
     - 5.0 ns and 0
   * - s_est_* inputs and s_est_tready
     - 450 ps
     - 0
     - 5.0 ns and 0
   * - m_mf_*, m_gram_* and their treadys
     - 400 ps
     - 0
     - 5.0 ns and 0
   * - scan_in, scan_out
     - 500 ps
     - 0
     - 5.0 ns and 0
   * - scan_en, test_mode
     - 0, held at 0
     - 0
     - 5.0 ns and 0, held at 1
   * - rst_n
     - paths bounded to 1 ns plus the mean clock arrival, no hold check
     -
     - the same
   * - Driver and load of every port
     - BUFx4_ASAP7_75t_R, 5 fF
     -
     - the same

.. list-table:: gme_tile budgets (constraints/gme_tile)
   :header-rows: 1

   * - Ports
     - func, max
     - func, min
     - shift, max and min
   * - core_clk period
     - 1.0 ns
     -
     - 10 ns
   * - rst_n, feed_*, rf_*
     - 600 ps
     - 0
     - 5.0 ns and 0
   * - chain_in_*
     - 300 ps
     - -21 ps
     - 5.0 ns and 0
   * - chain_out_*
     - 670 ps
     - 0
     - 5.0 ns and 0
   * - scan_in, scan_out, scan_en, test_mode
     - 600 ps, scan_en and test_mode held at 0
     - 0
     - 5.0 ns and 0, scan_en and test_mode held at 1
   * - Driver and load of every port
     - BUFx4_ASAP7_75t_R, 4 fF
     -
     - the same

The top's feeder stage under a tile gets 600 ps of the period and the tile
370 ps after setup uncertainty for its pin register.  A chain hop is split
unevenly, 300 ps for the launching tile and the rest for the capturing one,
because the chain_in paths hold the hold buffers.

Scan chains
-----------

The design has full scan, shifted at 100 MHz with scan_en and test_mode at 1.
In mode func both must be held at 0.  Clock gates pass the clock while
scan_en is 1, so every register shifts.  The chains exist only in the layout.
In the RTL scan_in is unread and scan_out is 0, and a shift simulation through
every chain checks the final netlists of both levels.

The tile has four chains, stitched by location after global placement.  The
top has 16.  Top chain c, with c = 2k + h for tile k (0 to 7) and h (0 or 1),
runs from scan_in[c] through its segment of top flops, then through chain 2h
of tile k and chain 2h+1 of tile k xor 1, to scan_out[c].  No chain therefore
leaves a tile and enters the same tile again, which the tile's Liberty view
cannot time (see Model against flat timing).  Tiles 0 and 1 share chains 0 to
3, tiles 2 and 3 chains 4 to 7, and so on.

.. list-table:: Tile chains, run M4, commit 1e2e091
   :header-rows: 1

   * - Tile chain
     - 0
     - 1
     - 2
     - 3
   * - Flops
     - 880
     - 881
     - 880
     - 881

.. list-table:: Top chains, run M4, commit 1e2e091 (4_scan.rpt)
   :header-rows: 1

   * - Chain c
     - Tile chains
     - Segment
     - Tile part
     - Length
   * - 0, 1, 3 to 7, 9 to 12, 14, 15
     - 880 + 881
     - 487
     - 1,761
     - 2,248
   * - 2, 8, 13
     - 880 + 881
     - 486
     - 1,761
     - 2,247

The tile part of top chain c is chain 2h of tile k (880 or 881 flops) and
chain 2h+1 of tile k xor 1, 1,761 flops in all.  A full load takes as many
shift cycles as the longest chain, 2,248.  The shift simulation of run M4 (``make scan-shift-top``) loads and unloads every chain of the final netlist and passes.

Power and IR drop
-----------------

The block has one supply, VDD, and ground, VSS.  The chip feeds the top's M8
and M9 mesh from bumps over the block, and the mesh reaches the tiles' M6
pins through M7 straps and the SRAMs' M4 pins through M5 straps.  The
static IR-drop limit of 3% of the supply is shared, 0.5% in the tiles and
2.5% in the top, since their drops add.  The tile is analysed fed at its M6
pins.  The top is analysed fed at three points along the M9 strap under each
bump, at the positions listed in the top's sign-off configuration, and the
chip's bump map must match them or the analysis must be run again.

Power is taken from the top testbench's workload run in mode func at TT.
Its activity comes from a simulation without cell delays, so glitch power is
left out.

.. list-table:: Power at the workload, run M4, commit 1e2e091
   :header-rows: 1
   :widths: 60 40

   * - Part
     - Power
   * - Length of the workload run
     - 11,672.5 ns
   * - gme_tile, each (internal 6.78, switching 4.83, leakage 0.03 mW)
     - 11.64 mW
   * - gme_top, total (estimate)
     - 142.5 mW
   * - Eight tiles and six SRAMs, as macros
     - 128.0 mW
   * - Eight tiles
     - 93.1 mW
   * - Six SRAMs, from the typical Liberty plus the 3 mW each that the top's
       limits state (estimate, by difference)
     - 34.9 mW
   * - The top's own cells
     - 14.4 mW

.. list-table:: Static IR drop, run M4, commit 1e2e091
   :header-rows: 1
   :widths: 16 14 20 20 30

   * - Level
     - Share
     - VDD
     - VSS
     - Worst point
   * - gme_tile
     - 0.5%
     - 0.12% (0.83 mV)
     - 0.11% (0.75 mV)
     - clock tree buffers of the tile
   * - gme_top (estimate)
     - 2.5%
     - 1.82% (12.7 mV)
     - 1.68% (11.8 mV)
     - corner_turn/srams[0] (VDD), gram_buffer/srams[1] (VSS)

Hardened tile views
-------------------

The tile's views serve the level above as follows.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - View
     - Use
   * - LEF
     - Placement of the instances in an unmirrored west-to-east row, so that
       chain_out and chain_in meet on the same M4 tracks across each channel.
       The tile blocks M1 to M6, and its power pins are its M6 straps.
   * - Liberty at SS, TT and FF
     - Timing of the level above.  Each view is merged from scalar views of
       the routed tile, each written in a session of its own with no driving
       cell.  Its checks carry the tile's own OCV, so the level above adds no
       clock uncertainty on the tiles' core_clk pins.
   * - Netlist and SPEF
     - Flat timing of the whole engine, which the comparison below is checked
       against, and gate-level simulation.
   * - Black box
     - The port declaration of the final netlist with an empty body, for
       simulation and synthesis of the level above.
   * - GDS
     - Merged into the top's GDS for the layout checks and the hand-off.

Setup and hold checks of every input pin in the Liberty views are tables over
the transition at core_clk, with points at 10, 20, 50 and 100 ps, and the
transition at the constrained pin, with points at 5, 20, 40, 80, 160 and
320 ps.  Clock-to-output arcs are tables over the transition at core_clk and
the output load, and the clock tree paths of core_clk are tables over its
transition.  Each point is a scalar view written with one transition on
core_clk and one on every other input, and ``flow/gme_tile/merge_views.py``
merges the 24 views of a corner into one.  The merge stops when the views
differ in anything but these tables, or when two views with the same
transition at core_clk differ in anything but their checks.  The points must
span the transitions at the tile pins in the level above.  The top's buffers
drive the tile clock pins with about 20 ps at SS and 12 ps at FF, so the
clock axis starts at 10 ps and both lie inside it.

``write_timing_model`` takes no derate into any value of the view, while the
level above derates the view's clock-to-output arcs as it does its own cells
but leaves every check as written.  Without further steps, the tile's 5% OCV
on its own clock tree and input paths would be lost.
``flow/gme_tile/timing_model.tcl`` therefore measures every check again from
the required times at the input, with the inputs launched at the clock edge
and no clock uncertainty, first with the derates and then without.  The value
measured without derates must equal the model's own within 0.01 ps for every
check, which ties each measurement to its arc, and the value with derates
replaces it.

.. list-table:: Checks of a rising feed_data[50] in the SS view, run M2, commit 8bd09e6
   :header-rows: 1

   * - Transition at core_clk and at the pin
     - Setup
     - Hold
   * - 20 ps and 40 ps, as written by write_timing_model
     - -15.9 ps
     - 45.7 ps
   * - 20 ps and 40 ps, with the tile's derates
     - 4.7 ps
     - 66.6 ps
   * - 100 ps and 40 ps, with derates
     - -8.4 ps
     - 81.1 ps
   * - 20 ps and 5 ps, with derates
     - -8.2 ps
     - 78.4 ps
   * - 20 ps and 320 ps, with derates
     - 54.3 ps
     - 21.8 ps

The clock-to-output arcs of ``write_timing_model`` come from the late paths,
and the level above times hold with the same arcs.  ASAP7's Liberty gives each
pin a smaller capacitance for early paths, so the tile's early
clock-to-output at FF is shorter than the late one, and the arcs as written
also read slower than the late arrival that the tile's own timing gives.
Each table of the fast view is therefore moved to the early arrival at the
SDC's output load, and each table of the slow and typical views to the late
arrival, both without derates.  The fast view then reads setup at FF a few ps
kind, which matters little at FF, and the slow view reads hold at SS a few ps
pessimistic.

VDD and VSS are pg_pin groups in the Liberty views, of type primary_power
and primary_ground, with the corner's supply in the library's voltage_map
(0.63 V at SS, 0.70 V at TT and 0.77 V at FF).  Each of the 351 signal pins
names VDD as its related_power_pin and VSS as its related_ground_pin.  The
LEF gives VDD and VSS as power and ground pins on the M6 straps, and the
black box has neither, so a netlist of the level above connects no supply
to a tile instance.  ``write_timing_model`` writes the supplies as plain
input pins, and ``flow/gme_tile/timing_model.tcl`` rewrites them as pg_pin
groups, taking the supply names from the database.

Every set of views is checked against its black box when it is built
(``agreement.rpt`` beside the views), and ``make handoff`` checks the
shipped files in the same way.  The check, ``flow/gme_tile/check_views.tcl``,
reads the black box and each Liberty view with OpenSTA and fails on any
warning.  The final views take the black box of the final netlist, and the
views of the placed tile and of the tile after its clock tree take that of
the synthesized netlist, whose ports the later stages keep.

.. list-table:: Agreement check of the tile views
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Passes when
   * - Pins
     - The LEF's signal pins and each Liberty view's pins are the black
       box's ports, bit by bit and with their directions.
   * - Buses
     - Each Liberty bus has the width of the black box's port.
   * - Supplies
     - The LEF has one power and one ground pin, and each Liberty view has
       them as its primary_power and primary_ground pg_pin groups, with a
       voltage_map entry for each.
   * - Related pins
     - Every signal pin of each Liberty view is related to both supplies.
   * - Clock axis
     - Every table over the clock transition starts at or below 10 ps.

``make tile-views-agreement-bad``, a step of CI, runs the check on a
hand-made view of a small cell, which must pass, and on five variants of it,
each of which must fail for its own reason: supplies as plain Liberty pins
(the form of releases 1.0 and 1.1), a pin without its related ground, a
clock axis from 20 ps, a bus one bit narrower in the black box, and an
output that the LEF gives as an input.

Model against flat timing
-------------------------

The top's sign-off times each tile by its Liberty view.  ``make hierarchy``,
a step of ``make signoff``, times the top again flat, with the tile's final
netlist and extracted parasitics under every instance, and compares the two
views pin by pin: setup at SS and hold at FF, the worst path through each
tile pin, under the top's flow constraints, which leave scan_en and
test_mode free so that the paths of both modes are timed.  It
writes ``build/own/hierarchy/hierarchy.rpt``, which ends in ``HIERARCHY
PASS`` or ``HIERARCHY FAIL``.  How the views and the flat analysis are built,
the checks, and the results by pin group with their causes are in the
document Tile model against flat timing.

.. list-table:: Model against flat timing, run M4, commit 1e2e091
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - SS setup
     - FF hold
   * - Tile pins compared
     - 2,788
     - 2,788
   * - Mean gap, model less flat
     - +1.37 ps
     - -0.70 ps
   * - Worst gap
     - -6.06 ps
     - +4.47 ps
   * - Pins over 10 ps, limit 0
     - 0
     - 0
   * - Chain hops found, worst flat hold
     -
     - 455 of 455, +82.4 ps
   * - Chain register spread in a tile, limit 20 ps
     - 16.45 ps
     - 15.88 ps

A positive gap is a view that reads kinder than flat timing.  An integrator
who times the top on the tile views may count on them within 10 ps on every
tile pin at these corners; the chain hops, which the views cannot credit with
the tiles' shared clock path, are judged flat.

Hand-off views
--------------

``make handoff`` writes the hand-off views of both levels into
``build/handoff/`` from the final databases of a finished ``make signoff``.
It copies the files that the flow and sign-off already wrote and makes the
rest, and it writes ``MANIFEST`` last, with each file, the file that it comes
from and its SHA-256.  It depends on no flow stage and reads the databases as
files, so it rebuilds nothing, runs no sign-off and routes nothing.  It stops
with a message naming the file when an input is missing, and when a level's
sign-off run judged another netlist than the level's final one.  The logs of
its sessions stay in ``build/handoff/logs/``.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - File
     - Contents
     - Source
   * - gme_tile.gds
     - Tile layout, with the kit's cells
     - build/gme_tile/6_final.gds
   * - gme_tile.lef
     - Tile abstract
     - build/gme_tile/views/gme_tile.lef
   * - gme_tile.v
     - Final netlist, scan stitched
     - build/gme_tile/6_final.v
   * - gme_tile_blackbox.v
     - Port declaration of gme_tile, empty body
     - made from build/gme_tile/6_final.v
   * - gme_tile_ss.lib, _tt.lib, _ff.lib
     - Liberty views
     - build/gme_tile/views/
   * - gme_tile_ss.spef, _tt.spef, _ff.spef
     - Tile parasitics
     - build/gme_tile/views/
   * - gme_tile_MODE_CORNER.sdc
     - Constraints of mode func or shift at SS, TT or FF
     - made from build/signoff/gme_tile/timing/
   * - gme_top.gds
     - Top layout, with the tile and the kit's cells
     - build/gme_top/6_final.gds
   * - gme_top.v
     - Final netlist, scan stitched, tiles as gme_tile instances
     - build/gme_top/6_final.v
   * - gme_top_ss.spef, _tt.spef, _ff.spef
     - Top parasitics, the tiles as instances
     - extracted from build/gme_top/6_final.odb
   * - gme_top_MODE_CORNER.sdc
     - Constraints of mode func or shift at SS, TT or FF
     - made from build/signoff/gme_top/timing/

The three SPEF files of a level hold the same parasitics, because the kit has
one set of extraction rules.  The top's flow writes no SPEF of its final
database, so ``make handoff`` extracts it with the step that the hierarchy
comparison uses, and it stops unless the netlist of that session equals the
shipped one.  The tile's SPEF files are those that the comparison reads.

The constraints of a mode source the level's ``flow.sdc``, whose port delays
come from the sign-off command's helper for the mean clock arrival.  The
shipped SDC is therefore the one that sign-off wrote after reading the mode's
constraints, with every delay as a number and a reference register for each
corner, written again in ps and fF, the units of the kit's Liberty.
Sign-off also times with on-chip-variation analysis and with recovery,
removal and clock-gating checks, which no SDC command carries.  Read by
OpenSTA with the kit's Liberty of the corner (and for the top the tile's view
and the SRAM's Liberty), the hand-off netlist, SPEF and SDC of mode func of
each level gave sign-off's worst setup and hold slacks at SS and FF on the
build of run M2.

The black box is made by ``flow/gme_tile/port_declaration.tcl`` from the
final netlist, in its port order.  ``make handoff`` reads it with Icarus
Verilog and stops when the views' agreement check (see Hardened tile views)
fails on it and the shipped LEF and Liberty views.  ``make handoff-ports
HANDOFF_BLACKBOX=FILE`` runs the same check on another file.

Rebuilding the views
--------------------

Every view is rebuilt from a clean checkout with the installed tools, with
``FLOW_HOME`` set to OpenROAD-flow-scripts and ``PYTHON_EXE`` to its Python.

::

    make signoff
    make handoff

``make signoff`` builds both levels to GDS with the tile's views, runs
sign-off on both and the project's own checks, and leaves every input of
``make handoff`` under ``build/``.

.. list-table:: Build times
   :header-rows: 1

   * - Step
     - Time
   * - make signoff from a clean clone (run M4, commit 1e2e091)
     - 434 min
   * - make handoff on the build of run M4
     - 122 s

What the chip provides
----------------------

- A receive buffer that frames both input streams as the Interface document
  defines, alternates the slot parity and keeps the lead rule.
- Port paths within the budgets above, timed to the register nearest the mean
  clock arrival of the block.
- core_clk at 1.0 GHz, and 100 MHz in shift, balanced against the block's
  insertion.
- rst_n low for at least one clock period, and at power-up for at least four
  rising edges of core_clk.
- A detector that takes both outputs, with or without backpressure.
- VDD and VSS bumps at the positions that the block's IR analysis assumes.
- Connections for the 16 scan chains, with scan_en and test_mode held at 0 in
  mode func.

A product that arrays the tile also provides the tile's feeder and collector
registers, unmirrored placement with channels free of cells, and tile clock
pins within 15 ps of each other.

Known limits
------------

- The SRAMs are fakeram_256x64 abstracts with a typical-only Liberty (0.70 V,
  25 C) and no layout, so their cells in the top's GDS are empty.  Their
  timing at SS and FF rests on a 10% derate, and their power on the typical
  Liberty and the stated 3 mW each.  Every figure that rests on them, the
  top's power and IR drop among them, is an estimate.
- No LEF or Liberty view of gme_top is written.  The chip takes the top as
  GDS, netlist, SPEF and SDC.
- Only the modes func and shift are signed off.  Capture with test_mode at 1
  is not a mode of its own, and no test patterns are part of the hand-off.
- The top's logic uses only the L and R threshold flavours (SLVT is loaded
  for the clock tree's swaps), and the hold stage's swaps, which set the
  final setup and hold margins of the top (5 ps), have no slower cell on a
  path already at R.
- Throughput drops, and results stay correct, when estimates break the lead
  rule, when an RB has fewer than about 12 REs, when an output applies
  backpressure, and when m_gram lags the engine by more than eight RBs.
- After reset or a framing error the inputs drop the rest of the slot and at
  most one more.  Estimates held for a slot whose sample slot start was
  dropped, was a framing error, is missing, or was not seen after reset are
  freed at the next sample slot start, at the next slot-start estimate beat,
  or when the upstream sends the slot's third group (Interface, section
  Resynchronization).  A slot whose third group comes before its sample slot
  start, while the sample input drops, is therefore the one more and is
  given up, unless nothing was dropped since reset or it follows the late
  sample slot start of the slot given up before it.
- Both streams stop until reset on one input that keeps the lead rule and
  holds two more upstream faults after an error or a reset: a slot given up
  whose sample RBs after its late slot start fall short of its estimate RBs
  by at least the RBs that the next slot starts before the upstream waits
  for its third group, where that next slot's first RB has no slot start
  (Interface, section Resynchronization).
- A framing error may lose the results of at most the last eight REs and RB
  starts that the sample input had completed, which still count in RE_COUNT
  and RB_COUNT.  Beats still in the input buffer are dropped and not counted.
- An estimate framing error takes effect when its beat is written into the
  corner-turn buffer, up to 128 cycles after it is taken while a load reads its
  SRAM, and later still when the beat opens a group and no group slot is free,
  or starts an RB and neither half of its SRAM is free.
  A sample framing error takes effect when the sample input takes its beat
  from the input buffer.  A read of STATUS or ERRORS shows every error that
  took effect before it, and may or may not show one that takes effect in its
  cycle.
- With estimates streamed at the pace of the samples, an RB needs 28 or more
  data REs, and 36 or more where a group's estimates cannot be written before
  the group ahead of it starts: the second group after reset or
  resynchronization, and the first group of a slot that follows a slot of one
  group.
- The lane count is fixed at synthesis.  At 8 lanes an RB of N data REs with
  Gram takes 8N + 36 cycles.
