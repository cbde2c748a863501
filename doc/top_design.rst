Top microarchitecture
=====================

gme_top places the row of eight tiles between the units that turn the two
input streams into jobs and the units that turn the chain's sums back into
output streams.  Samples and configuration packets enter at the west edge
through a skid buffer, and estimates through another.  The sample input checks
the framing, assembles REs and records every RE, RB start and packet response
in one ordered event queue.  The estimate input writes the corner-turn buffer,
whose loader copies one RB at a time into the register files of the tiles.
The sequencer takes the events in order, puts job slots on the feeder bus and
drives the chain tokens into tile 0.  The collector takes the sums from tile 7
and fills the MF FIFO and the Gram buffer, which drive m_mf and m_gram at the
east edge.

Units
-----

The flop counts come from a generic Yosys synthesis of gme_top with the tiles
and SRAMs as black boxes and the hierarchy kept, 7,789 in all.  Flattened, the
same synthesis has 7,723 flops, because constants then cross the module
boundaries.

.. list-table::
   :header-rows: 1
   :widths: 18 20 50 12

   * - Unit
     - Modules
     - Contents
     - Flops
   * - Sample input
     - gme_skid_buffer, gme_sample_input
     - Skid buffer of two beats at the pins, sync and framing state, RE beat
       count, position in the estimate groups.
     - 290
   * - RE assembly FIFO
     - gme_re_fifo
     - 12 beats of 128 bits, one clock gate per beat.
     - 1,552
   * - Event queue
     - gme_event_queue, gme_fifo
     - 8 events in stream order, 2 RB contexts (mask, gram_enable, sample
       exponent) and 4 pending responses.
     - 375
   * - Configuration decoder
     - gme_config
     - Registers, decode, response beat.
     - 134
   * - Estimate input
     - gme_skid_buffer, gme_estimate_input
     - Skid buffer at the pins, beat counters, framing check, the two group
       slots with their RB count, parity, exponents and state.
     - 212
   * - Corner-turn buffer
     - gme_corner_turn
     - Four SRAMs with their port registers, the loader and its read pipeline.
     - 143
   * - Sequencer
     - gme_sequencer
     - Event decisions, RB context, slot and step counters, token delay and
       token register, credits.
     - 247
   * - Feeder bus
     - gme_feed_stage
     - Eight stages of 223 bits, one under each tile.
     - 1,784
   * - Collector
     - gme_collector
     - Register of tile 7's chain_out, token steering, Gram slot counter.
     - 66
   * - MF FIFO and port
     - gme_fifo, gme_stream_output
     - 40 entries of 58 bits and the m_mf register.
     - 2,397
   * - Gram buffer
     - gme_gram_buffer
     - Two SRAMs with their port registers, reader, read pipeline, queue of 5
       entries and the m_gram register.
     - 572
   * - Reset
     - gme_reset, gme_sync
     - Synchronizer, bypass, root, 13 leaves and the port register.
     - 17

Every wide register whose load is sparse has its own clock gate (88 in all),
each a gme_clock_gate with SE on scan_en, and every SRAM has one more in its
wrapper.  Control state, valid bits and the sideband bits of the outputs are
reset, and no other datapath register is.

SRAM wrapper
------------

gme_sram_256x64 holds one fakeram_256x64 and a gme_clock_gate in front of its
clock pin.  Both units drive it from registers: enable, write, address and
write data are set in the cycle before the edge at which the SRAM samples
them.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Use
   * - clk
     - 1
     - in
     - core_clk, to the gate's CLK
   * - scan_en
     - 1
     - in
     - the gate's SE, which opens the gate in mode shift
   * - enable
     - 1
     - in
     - ce_in, and the gate's enable
   * - write
     - 1
     - in
     - we_in
   * - address
     - 8
     - in
     - addr_in
   * - write_data
     - 64
     - in
     - wd_in
   * - read_data
     - 64
     - out
     - rd_out, registered by the unit in the cycle after a read

The gate's latch takes enable while clk is low, so the SRAM clock has a
rising edge in exactly the cycles whose edge samples ce_in high, and none in
the others.  The macro's typical Liberty charges 1.345 pJ on every clock edge
whatever ce_in is, which is 2.69 mW an SRAM at 1 GHz with the clock running
free.  read_data holds the last read while the clock is stopped, and the
units use it only in the cycle after a read.

Sample input
------------

A free entry of the skid buffer loads the pins in every cycle, so s_sample_tdata
and s_sample_tuser reach a flop and nothing else.  s_sample_tvalid reaches only
the two valid bits and the register that drives s_sample_tready.  That
register is high when the buffer will hold at most one beat after the edge, so
the input takes a beat a cycle while the front end keeps up.

The front end takes one beat a cycle from the skid buffer.  It is out of sync
after reset and after a flush, and then discards sample beats and answers
packets.  A slot-start beat resynchronizes it when the estimate input is in
sync and group slot 0 holds an open, unpaired group of the same parity.  Any
other slot-start beat is discarded, sets STATUS.resync and restarts the
estimate input and the corner-turn loader (est_restart), as a flush does for
those two units.  While the front end is out of sync it pairs nothing, and it
left sync by reset or a flush that cleared the loader and the event queue, so
a restart frees only unpaired groups and no queued RB needs their loads.

The same restart relocks the estimate input when a slot-start estimate beat
reaches the head of its skid buffer while the estimate input is in sync, the
front end is out of sync and no sample slot-start beat waits in the sample
skid buffer.  While one does wait, the estimate input holds back any beat that
would open a group with slot start.  The pins' slot-start flags are
registered before they meet: a record is set when a sample slot-start beat is
taken while an estimate slot-start beat is offered or waits unwritten in the
estimate skid buffer, and if that sample beat is dropped or is a sample
framing error, the restarted estimate input skips the recorded beat and the
rest of its slot.

In sync, the first beat of an RB is checked against the group that the
stream is in.  A group start pairs the RB with the other group slot and waits
(s_sample_tready falls) until the estimate input has opened a group there.
The beat then pushes an RB-start event and the RB context, and the context
takes the current mask, gram_enable and the beat's exponent.  Every sample
beat of an RB goes into the RE assembly FIFO, and the eighth beat of an RE
commits the RE and pushes an RE event.  A tlast that ends a partial RE drops
the uncommitted beats by moving the FIFO's write pointer back.  A
configuration beat is decoded in the cycle it is taken and pushes a response
event, so its response has the same place among the events as the packet had
among the beats.

Estimate input and corner-turn buffer
-------------------------------------

Each of the two group slots holds one group and is named by bit 7 of the SRAM
address.  The estimate input opens group slot 0 at the slot start that brings
it into sync, and the slots then alternate.  A slot has four state bits:

.. list-table::
   :header-rows: 1

   * - Bit
     - Set when
   * - open
     - the first beat of a group is written into the slot
   * - complete
     - the group's last beat is written with tlast
   * - paired
     - the sample input takes the first RB of the group
   * - loaded
     - the loader issues the last read of the group's last RB

A slot is released when it is both paired and loaded, which may come in
either order because a short group can be loaded before its first sample beat
arrives.  A group then waits (s_est_tready low) until its slot is released.

A beat of antenna a, RB r and half h of the group in slot p is written to SRAM
r at address {p, a, h}.  The loader takes the RBs of the complete groups in
order.  It starts an RB once the bank it writes is free and reads SRAM r at
{p, w} for w = 0 to 127, one word a cycle.  Word w goes to tile w/16 with
rf_addr w mod 16 in the write half of the feeder bus, and the SRAM data is
registered in the first feeder stage.  An estimate write to the SRAM that the
loader reads waits.

The register-file banks alternate in the order in which the sequencer starts
RBs, from bank 0 after reset.  The loader writes the bank that the sequencer
does not read, and sets next_ready when the last word of the RB has entered
the feeder bus.  The sequencer takes the next RB only with next_ready set, and
its take frees the other bank.  A load that starts at edge c, one edge after
that take at the earliest, writes word w into its tile at edge
c + w + 3 + w/16, while the last read of any earlier job of that bank in tile
k is at edge c + 2k + 2 at the latest.  No word therefore reaches a job that
still reads the old RB.

Sequencer and job schedule
--------------------------

The sequencer decides at most once a cycle, and only when the previous item's
schedule has ended.  It takes the event at the head of the queue when the
event can go.

.. list-table::
   :header-rows: 1

   * - Event
     - Condition
     - Item
     - Cycles
   * - RE
     - 8 MF credits
     - MF job, 8 slots and 8 tokens
     - 8
   * - RB start, gram_enable set
     - next_ready and a free Gram slot
     - bank swap, context, Gram job with 8 slots and 36 tokens
     - 36
   * - RB start, gram_enable clear
     - next_ready
     - bank swap and context
     - 1
   * - Response
     - 1 MF credit
     - one token carrying the response
     - 1
   * - Discarded RE or RB start
     - none
     - FIFO read pointer moves over 8 beats, or the context is dropped
     - 1

With d the edge at which the sequencer takes an item, the item's slots,
tokens and outputs follow at fixed offsets.  The issue edge t of the
specification (section Jobs) is d + 1.

.. list-table::
   :header-rows: 1

   * - Event
     - Edge
   * - Slot k enters feeder stage 0
     - d + 1 + k
   * - Tile k samples slot k (its edge n)
     - d + 2 + 2k
   * - Step o of the item in the step register
     - d + o
   * - Token of output o in the token register
     - d + 6 + o
   * - Tile 0 samples the token (n + 5 + o)
     - d + 7 + o
   * - Tile k's chain_out holds output o
     - d + 8 + 2k + o
   * - Collector register
     - d + 23 + o
   * - MF FIFO entry written
     - d + 24 + o
   * - Entry moves into the m_mf register, at the earliest
     - d + 25 + o
   * - Credit back in the sequencer
     - d + 27 + o

An MF job reads beat k of its RE from the FIFO as slot k enters the bus, and
each slot carries the mask byte of its tile.  An RB of N REs with gram_enable
set takes 8 N + 36 cycles of the schedule, and each response in it one more.

The 16-bit tag of a token passes the tiles unchanged.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [1:0]
     - kind, 0 MF, 1 Gram, 2 response
   * - [4:2]
     - MF layer, or Gram column j
   * - [7:5]
     - Gram row i, 0 for MF
   * - [12:8]
     - result exponent
   * - [13]
     - last output of the item
   * - [15:14]
     - 0

A response token carries the 48 bits of the response beat as its data.  No
tile adds to it, because its cycle belongs to no job.

Outputs and credits
-------------------

The collector sends MF results and responses to the MF FIFO and Gram entries
to the Gram buffer.  Neither can wait, so the sequencer holds one credit for
each free MF FIFO entry and one for each free Gram slot.  A credit of the MF
FIFO returns when its entry moves into the m_mf register, and reaches the
sequencer through two register stages.  By the table above, the credit that
output o takes at edge d can be taken again at edge d + 28 + o.  When REs
follow each other every 8 cycles, 27 credits of the four previous REs are
still returning when the next RE needs its 8, which makes 35 in all.  The FIFO holds 40 entries, so up to five more
return stages can be added in layout without a loss of rate.

The Gram buffer holds eight RB slots in issue order.  Slot s uses SRAM s mod 2
at address {s / 2, i, j}, so consecutive RBs alternate between the two SRAMs.
An RB is released to the reader when its entry (7, 7) is written.  A read gives
way to a collector write in the same SRAM, which happens only when the reader
is two RBs behind.  A read issued at edge r reaches the queue at edge r + 3
and can leave it at edge r + 4, and its place is counted free again for the
read at edge r + 5.  Five reads are therefore in flight when m_gram takes a
beat a cycle, and the queue has 5 entries.  The Gram credit returns when the
reader issues the last read of a slot.

Framing errors
--------------

A sample framing error or an estimate framing error flushes the work that has
not reached the feeder bus.  In the cycle of the error:

- Every RE and RB-start event in the queue is marked discarded.  Responses
  keep their place.
- The partial RE is dropped from the RE assembly FIFO, and the beat that
  showed the error is discarded.
- Both group slots are cleared, and the loader stops and starts again at group
  slot 0.
- Both inputs fall out of sync.

Items already taken by the sequencer finish and their outputs are delivered.
The bank in use keeps its RB, and the next load goes into the other bank as
usual.

Reset
-----

rst_n passes gme_sync, a mux that selects the raw pin when test_mode is 1, a
root register and 13 leaf registers, one for each unit and one for each tile.
The leaves carry a keep attribute, because synthesis would otherwise merge
registers that share one input.  port_enable is the synchronized reset ANDed
with a further leaf.  It enters the next state of the two tready registers
and of the two output tvalid registers, so they close before the units are
reset and open as the units leave reset.

.. list-table::
   :header-rows: 1

   * - Edge
     - Assertion
     - Edge
     - Release
   * - A1
     - first synchronizer stage samples rst_n low
     - R1
     - first synchronizer stage samples rst_n high
   * - A2
     - synchronized reset low, port_enable low
     - R2
     - synchronized reset high
   * - A3
     - treadys and output tvalids low after this edge
     - R3
     - root register high
   * - A4
     - leaf registers low
     - R4
     - leaf registers high, port_enable high
   * - A5
     - units reset, tile pin registers sample rst_n low
     - R5
     - units run, treadys high after this edge
   * - A6
     - tile job control cleared
     - R6
     - first transfer on an input

With test_mode at 1 the synchronizer is bypassed, and every step comes two
edges earlier.

Throughput limits
-----------------

An RB keeps to 8 N + 36 cycles while its loads and estimate writes fit inside
it.  A load takes 130 cycles from the sequencer's take of the previous RB to
next_ready, so N must be at least 12.  The estimate writes of an RB share its
SRAM with its load, and the load comes first.  In a 1-RB group every estimate
beat goes to SRAM 0, and an RB needs 256 SRAM cycles.  In a 4-RB group the
estimate input reaches the SRAM being loaded within 8 beats and waits for
most of the load as well.  With estimates streamed as fast as they are taken,
N must be 28 or more, and 36 or more where a group's estimates cannot be
written before the group ahead of it starts.  That is the case for the second
group after reset or resynchronization, and for the first group of a slot
that follows a slot of one group.  NR slots carry about 144 data REs an RB,
far above these limits.
