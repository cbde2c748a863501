Integration notes
=================

gme_top is one Junco-GME engine, about 530 by 180 um, and the chip places four
of them, one for each 100 MHz carrier.  Each engine takes samples and channel
estimates from the receive buffer on its west edge and delivers matched-filter
and Gram results to the detector on its east edge.  It has one clock, one
reset and four AXI4-Stream ports, and it is configured through its own sample
stream.  Fields, registers and the edge-by-edge behaviour are defined in the
Interface document.  Figures marked as estimates are the plan's until a run
gives them.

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

Clock and reset
---------------

core_clk runs at 1.0 GHz in mode func and 100 MHz in mode shift.  Its pin is
at the middle of the south edge.  The block's insertion from that pin to any
flop is at most 600 ps, tiles included, and the chip tree balances the four
engines against it.

rst_n is active low and asynchronous, and it can be asserted and released in
any cycle.  It must stay low for at least one clock period, or it may be
missed.  Inside, it passes a two-stage synchronizer and a registered tree.  The
ports close a few edges after rst_n falls, before any logic enters reset, and
reopen only after every register has left reset.  The Interface document,
section Reset, gives these edges.  Output beats not taken before the ports
close are lost.  After release both inputs drop beats up to the next slot
start.  In test_mode the synchronizer is bypassed, and rst_n is then a
synchronous input driven by the tester.

Scan and test
-------------

The block has 16 scan chains on scan_in[15:0] and scan_out[15:0], of about
2,180 flops each (estimate), shifted at 100 MHz.  In mode shift, scan_en and
test_mode are 1.  In mode func both must be held at 0.  Clock gates pass the
clock while scan_en is 1, and every register shifts.  The chains are stitched
in the layout, and the RTL leaves scan_in unread and scan_out at 0.  The chain
order comes from the layout flow, and a shift simulation through every chain
checks it on the final netlist.

Hardened tile
-------------

The eight tiles are one hardened block, gme_tile, which the chip never sees
directly.  The top uses its views as follows.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - View
     - Use at the top
   * - LEF
     - Placement of the eight instances in an unmirrored west-to-east row, so
       that chain_out and chain_in meet on the same M4 tracks across each
       channel.  The tile blocks M1 to M6, and its power pins are its M6
       straps.
   * - Liberty at SS, TT and FF
     - Timing of the top.  Each view is written from the routed tile in a
       session of its own, with no driving cell on the clock.  Where the
       model-versus-flat comparison shows a gap, the top's SDC adds it as clock
       uncertainty on each tile's core_clk pin.
   * - Netlist and parasitics
     - Flat timing of the whole engine, which the comparison is checked
       against, and gate-level simulation.
   * - GDS
     - Merged into the top's GDS for the layout checks and the hand-off.

The tile closes hold on its chain inputs itself, and the channels between
tiles hold no cells.

Hand-off
--------

The hand-off holds the GDS, LEF, netlist, SPEF and SDC of gme_top, the tile's
GDS, LEF, netlist and Liberty at three corners, and the model-versus-flat
timing comparison.  The Makefile builds every view from a clean checkout.

Constraints by mode
-------------------

.. list-table::
   :header-rows: 1

   * - Item
     - func
     - shift
   * - core_clk period
     - 1.0 ns
     - 10 ns
   * - Clock uncertainty, setup and hold
     - 30 ps and 10 ps
     - 30 ps and 10 ps
   * - Case analysis on scan_en and test_mode
     - 0 and 0
     - 1 and 1
   * - s_sample_* and s_sample_tready, outside
     - 650 ps
     - 5.0 ns
   * - s_est_*, outside
     - 450 ps
     - 5.0 ns
   * - m_mf_* and m_gram_*, outside
     - 400 ps
     - 5.0 ns
   * - Scan ports, outside
     - not used
     - 5.0 ns
   * - Minimum port delays
     - 0
     - 0
   * - Port driver and load
     - BUFx4_ASAP7_75t_R, 5 fF
     - BUFx4_ASAP7_75t_R, 5 fF

Port budgets count from the mean arrival of core_clk at the block's port
registers, so the chip's timing of a port path must include the block's clock
insertion.
Both modes are signed off for setup at SS (0.63 V, 100 C) and for hold at FF
(0.77 V, 0 C), with 5% OCV early and late on cells and nets.  The SRAMs have
only a typical view and are derated by 10%.  Case analysis stands only in the
sign-off SDC of each mode.  The flow's own SDC leaves scan_en and test_mode
free.

Power
-----

The block has one supply, VDD, and ground, VSS, on an M8 and M9 mesh.  The chip
feeds the mesh from bumps over the block.  The block keeps its static IR drop
within 3% of the supply, 0.5% in the tiles and 2.5% in the top, measured with
the bumps as feed points along the M9 straps.  The bump positions that the
analysis assumes are listed in the top's sign-off configuration, and the chip's
bump map must match them or the analysis must be run again.  Each SRAM is taken
at 3 mW.

What the chip provides
----------------------

- A receive buffer that frames both input streams as the Interface document
  defines, alternates the slot parity and keeps the lead rule.
- Port paths within the outside budgets above, timed to the mean clock arrival
  at the block's port registers.
- core_clk at 1.0 GHz, and 100 MHz in shift, balanced against the block's
  insertion.
- rst_n low for at least one clock period.
- A detector that takes both outputs, with or without backpressure.
- VDD and VSS bumps at the positions that the block's IR analysis assumes.
- Connections for the 16 scan chains, with scan_en and test_mode held at 0 in
  mode func.

Known limits
------------

- The SRAMs are fakeram_256x64 abstracts with a typical-only Liberty (0.70 V,
  25 C).  Their timing at SS and FF and their 3 mW are estimates, and so is
  every figure that rests on them.
- Only the modes func and shift are signed off.  Capture with test_mode at 1
  is not a mode of its own, and no test patterns are part of the hand-off.
- Throughput drops, and results stay correct, when estimates break the lead
  rule, when an RB has fewer than about 12 REs, when an output applies
  backpressure, and when m_gram lags the engine by more than eight RBs.
- After reset or a framing error the inputs drop the rest of the slot, and one
  more slot when the first sample slot start has the wrong parity.  A beat in
  flight when a framing error is found may be lost.
- The order in which an estimate framing error and a STATUS read meet is free.
- The lane count is fixed at synthesis.  At 8 lanes an RB of N data REs with
  Gram takes 8N + 36 cycles.
