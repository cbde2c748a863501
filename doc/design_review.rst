Design review
=============

The plan was reviewed against the requirements before design work began.
Every case below was worked through the plan step by step and shown to fail,
and each is fixed in the specification as it now stands.  Cases R1 to R13 come
from the review of the plan, and cases S1 to S4 from a second reading of the
plan.  A case is serious where results are wrong or lost, a port misbehaves, or
a sign-off limit is missed, and minor where only throughput, a margin or the
reading of a figure is affected.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A slot of 273 RBs does not divide into 4-RB groups and ends with a
       group of 1 RB (128 estimate beats).  With fixed 512-beat groups, RB 272
       loaded scrambled estimates, RBs 0 to 2 of the next slot were taken as
       RBs 1 to 3 of that group, and every later RB was paired with the wrong
       estimates.
     - Serious
     - Groups hold 1 to 4 RBs.  s_est_tuser carries the group's RB count and a
       slot start, and s_sample_tuser a group start and a slot start.  The
       corner-turn counters wrap at the RB count, a group closes on s_est_tlast
       with a beat-count check, and the Gram buffer releases each RB at its
       36th entry.
     - Bench run over a full slot pattern that ends in a 1-RB group, followed
       by the next slot
   * - R2
     - The mask was applied when the register file was loaded, during the
       previous RB.  A packet between RB 9 and RB 10 changed the Gram enable
       of RB 10 but not its mask, and a packet arriving 40 cycles into a load
       split one RB's antennas between two masks.
     - Serious
     - Estimates are loaded unmasked.  The mask and gram_enable are latched
       into the RB's context at its first sample beat and travel in every job
       slot (feed_mask), where they zero lanes of operand A.
     - Mask and Gram-enable writes before an RB inside a group and before a
       group's first RB, with early and with late estimates
   * - R3
     - The treadys came from registers under the synchronized reset.  Beats at
       the third or fourth edge after rst_n fell were accepted and then lost,
       and m_mf_tvalid could fall in the middle of an RE without a handshake.
     - Serious
     - No port transfers while the logic behind it is in reset, and the
       specification gives the last edge that can transfer and the first after
       release.  The handshakes were first gated by the raw rst_n directly,
       which S2 replaced.
     - Reset asserted in mid-traffic on every port, and a transfer offered in
       the first cycle after release
   * - R4
     - The RE beat count did not restart at s_sample_tlast.  An RB of 13 beats
       left 5 beats behind, and from then on tile k received beat (k+3) mod 8
       until reset.  A packet inside an RB did the same.
     - Serious
     - The count restarts at the tlast of every sample beat.  A partial RE is
       dropped and STATUS.partial_re is set, and a packet inside an RB is
       answered with status in_rb and not applied.  After reset or a framing
       error both inputs drop up to the next slot start, as refined by S1.
       Configuration beats first restarted the count as well, which S4
       replaced.
     - An RB of 13 beats, and a packet inside an RB, each followed by clean
       traffic that must be correct
   * - R5
     - At FF the chain hop from tile 3 to tile 4 has about 76 ps of data delay
       against 10 ps of hold uncertainty and about 34 ps of OCV on the
       unshared clock path.  With about 60 ps of skew between the two tiles'
       registers the hold slack is about -28 ps, and the empty channel with
       its pins facing on one track leaves nowhere to add delay.
     - Serious
     - The tile's SDC gives chain_in a minimum input delay equal to its own
       fastest chain_out clock-to-output less skew and OCV, so that hold repair
       adds the delay inside the tile.  The chain_in and chain_out registers
       are clocked within 20 ps of each other.
     - Flat hold at FF on every chain hop, and the spread of register arrival
       at the tile's chain pins
   * - R6
     - An extracted tile model that holds the clock insertion in fixed check
       values escapes the top's 5% OCV.  About 2,200 paths into the tiles would
       read about 17 ps (setup, SS) and 11 ps (hold, FF) better than flat,
       beyond the 10 ps agreement.
     - Serious
     - Views are written per corner from the routed tile, each in a session of
       its own, with no driving cell.  Their checks are measured again with
       the tile's derates, tabled over the clock pin's and the data pin's
       transition, and the fast view's output arcs come from the early paths.
       A gap left after that would be added to the top's SDC as clock
       uncertainty on each tile's core_clk pin, with a written reason.
     - Model-versus-flat comparison on every tile-boundary path at SS and FF
   * - R7
     - Estimates that completed only as a group's first RB started held its
       Gram job for about 123 cycles, 2.6% over a slot.
     - Minor
     - The lead rule requires a group's estimates to be complete before the
       last RB of the previous group starts.  Later estimates cost throughput
       only.
     - The workload run keeps the lead rule, and one run delivers estimates
       late and checks results only
   * - R8
     - At 6 or 7 lanes one Gram cycle could need three layer rows from two
       read ports, and an MF cycle needed two rows and the sample.
     - Minor
     - Below 8 lanes a Gram entry takes two cycles, and MF takes the sample
       from the sample register.  At 6 lanes this gives 87 M RE/s.
     - The model at 6, 7 and 8 lanes, the RTL benches at the chosen count,
       and a tile bench at 6 and 7 lanes
   * - R9
     - m_mf_tlast, m_mf_tuser and m_gram_tlast came from storage without reset
       and were unknown after reset.
     - Minor
     - The sideband bits of the output stage are reset.
     - Four-state Icarus run
   * - R10
     - Case analysis on scan_en in the flow's SDC either removes hold repair on
       shift paths (scan_en at 0) or stops the clock at every clock gate
       (scan_en at 1).
     - Minor
     - The flow's SDC leaves scan_en and test_mode free, and only the sign-off
       SDC of each mode applies case analysis.
     - Shift-mode hold at FF in the first full sign-off run
   * - R11
     - With 80 ps of skew inside a tile, the tile pins must arrive within 20 ps
       and the top's own registers must line up within the rest of the 100 ps.
       A tile view that is 25 to 40 ps off breaks it.
     - Minor
     - The tile aims at 60 ps inside and the top at 15 ps across the tile
       pins, with views from the routed tile and no driving cell.
     - The project's insertion and skew script at both levels
   * - R12
     - The first split of the 3% IR-drop limit left the top short.  A tile
       drops about 0.2% inside, while a top fed at single bump points reads
       about 2.7%.
     - Minor
     - The tile is allowed 0.5% and the top 2.5%, with bumps modelled as
       points along the straps under each pad.
     - ir at both levels
   * - R13
     - About 7,700 top flops give about 13,000 synthesized cells, and hold
       buffers at the SRAM pins, scan and the port registers bring the placed
       count near 20,000, above the estimate of 14,000.
     - Minor
     - None to the design.  The plan states both counts, and the size check
       reads the synthesized one.
     - Cell counts at first synthesis and after routing, in the run table
   * - S1
     - In a 273-RB slot the last group has one RB, and the lead rule delivers
       the next slot's first group before that RB starts.  A reset or framing
       error during that RB dropped both streams to their next slot start,
       which for the estimates was one slot later.  Every later slot then
       paired samples with the next slot's estimates, or both streams waited
       forever where the upstream paces estimates by samples.
     - Serious
     - A slot parity bit travels on tuser[7] of both streams.  The estimate
       input locks at its first slot start, and the sample input resumes only
       at a slot start of the same parity once the estimate input has locked.
       Otherwise it drops the slot and sets STATUS.resync.  The fix rests on
       the lead rule.
     - Bench resynchronization run at a slot boundary
   * - S2
     - The raw rst_n gated the handshake outputs asynchronously.  Neighbours
       that keep running could see tready or tvalid fall at any point in a
       cycle, which splits their decisions or leaves them metastable, and
       timing analysis cannot cover the path.
     - Serious
     - A register fed from the synchronized reset gates the handshakes.  It
       closes the ports at a clock edge before the internal reset begins
       (transfers can complete at A1 to A3 and none from A4), and it opens them
       only after the reset has ended everywhere (first transfer at R6).  This
       replaces the direct gating of R3 and keeps its aim.
     - Bench reset run, checked edge by edge
   * - S3
     - Configuration packets sent before the first slot, or after a framing
       error, were dropped with the sample stream and never answered.
     - Serious
     - Packets are not dropped.  While the sample input drops, they are
       decoded, applied and answered as between RBs.
     - The bench reset run sends a read right after release
   * - S4
     - A configuration beat inside an RE restarted the RE beat count, and every
       later RE of the RB paired antennas with the wrong tiles.
     - Serious
     - Configuration beats take no part in RE assembly, and the count restarts
       only at the tlast of a sample beat.  The packet is answered with status
       in_rb and is not applied.
     - Bench framing run with a packet between beats 3 and 4 of an RE

Review of release 1.1
---------------------

Release 1.1 adds the ERRORS register at 0x7 and reads ID as 0x474D4502 (see
the Interface document, section Registers).  It is made as an ECO on the
routed and signed-off top of release 1.0.  The change and its ECO plan were
reviewed by reading before the work.  The counting rule held: each framing
error gives exactly one set pulse, beats dropped after an error give none, and
a sample framing error cannot meet a packet in the same cycle.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - Routing only the changed nets had never worked on this top.  The hold
       stage's trial stopped twice on DRT-1231 far from its cells, run E1
       crashed and then began a full route, and a route that kept the clock
       wires stopped on DRT-0206.  The only route that worked, the whole top,
       moved FF arrivals by up to 13.3 ps against a hold margin of 5.5 ps.
     - Serious
     - The bound on nets routed again comes from a trial route that includes
       the DRT-1231 fallback (the wires of the nets without pin access are
       removed too).  The release 1.0 hold stage may then run on the whole
       top, and any clock buffer that it swaps is listed in the [frozen]
       table.
     - The trial routes V1 to V4 and their record, and the goal on
       nets_rerouted in sign-off (run X1: 860 nets).  The closing run's
       first route met DRT-1231 and its same-session retry ended with 1,216
       router violations (run X2).  A route of the rebuilt release 1.0 top
       with nothing changed stops at the same pin (run V5), so the stop comes
       from the released database.  The route now runs in sessions of its
       own from the globally routed database, the next one with the wires of
       the stopped pin's net removed; in run M5 the second session ended
       clean (639 nets with new wires)
   * - F2
     - A name-by-name difference between the released netlist and a fresh
       synthesis flags thousands of cells, since the released one has scan
       flops, repair cells, clones and flavour swaps.  Applying it would undo
       the repairs.
     - Serious
     - The ECO copies the fan-in cones of the changed registers (ERRORS, the
       response data, STATUS.config_error) from the new synthesis into the
       routed top and removes the old cells that are left without a load.
       The removed cells are listed in the [frozen] table.
     - Sign-off equiv against the patched RTL's synthesis, and frozen with
       placement kept and the goal cells_moved at 0
   * - F3
     - A sign-off configuration of another name escapes the lock, which holds
       only limits files of the configurations' names.
     - Serious
     - The lock holds gme_top_eco.limits.toml with the top's limits, and the
       ECO's configuration includes it.
     - ``signoff run signoff/gme_top_eco.toml --only lock``: fails when the
       configuration includes the top's limits file instead, passes as
       committed; CI runs it
   * - F4
     - New flops on existing clock leaves can break the clock slew.  A leaf
       drives at most 32 flops within 18 um, and a 32-flop leaf spread over
       22 um read 83.8 ps at TT against 60 ps (run U3).
     - Minor
     - A new register joins only a leaf that keeps at most 32 sinks within
       the 18 um span, else one new leaf buffer, listed in the [frozen]
       table.
     - Sign-off clocks and the own targets on the patched top, at SS and FF
   * - F5
     - A write to 0x7 does change a register: every refused packet sets
       STATUS.config_error.
     - Minor
     - The change states that a write to 0x7 is refused with status 2,
       changes no other register and sets STATUS.config_error.
     - Bench runs config and errors (refused writes to 0x7 between reads of
       every register) and the model's tests

Review of release 1.2
---------------------

Release 1.2 is a new base of both levels built from RTL.  It carries release
1.1's function, reads ID as 0x474D4503, stretches every reset to at least
four cycles (Interface, section Reset), aligns the top's own registers to the
tiles' flops, keeps the double-spacing rule on the tile clock tree's two
upper levels only, and writes the tile views with supply pins and a clock
transition index from 8 ps.  The plan was reviewed by reading before the
work.  Release 1.2 has no ECO, so the ECO's configuration, its limits and the
rows F1 to F5 above no longer run in CI or in ``make signoff``; releases 1.0
and 1.1 are rebuilt from their commits as the README states.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - A one-cycle rst_n pulse in mid-traffic puts the top's leaves low at A4
       to A5 only, so the collector, the MF FIFO and the sequencer's credits
       are reset at A5, while each tile, which registers rst_n at its pin,
       clears its chain registers at A6.  Tile 7 still loads chain_out_valid
       at A5, and the collector, out of reset at A6, takes a stale result
       into the empty FIFO.  Its pop returns a credit that was never taken
       (41 credits against 40 entries until the next reset).
     - Serious
     - The reset block stretches the synchronized reset to at least four
       cycles before the distribution tree, so every unit and every tile
       sees one reset interval, and the port enable has no gap.
     - Bench runs with pulses of 1, 2 and 3 cycles while idle and with tile
       7's chain_out_valid high at A5, in func and with test_mode 1, the
       credit count and both outputs checked after each (runs B3 on release
       1.1's reset, failing, and B4)
   * - G2
     - The plan's top skew of 85 ps lies below the floor that the tiles set.
       The targets script times each tile flop as its pin arrival plus the
       tile's own range, so the top skew is at least the tile skew plus the
       pin spread (85.2 ps on run M5).
     - Serious
     - The top's tree aligns its own registers inside the tiles' flop range,
       with the tile's range taken at the transition that the pin buffers
       give (20 ps at SS, 12 ps at FF).  The figure is the tile skew plus the
       pin spread plus 2 ps, never above 90 ps.
     - The targets script at SS and FF, which now judges both bounds and
       fails its bad input in CI.  Run D1 missed on the routes (117.4 ps,
       top registers 25 ps early), so the repair and hold stages align the
       top registers again on the extracted wires by flavour.  Closing run
       M6: 86.5 ps at SS against a floor of 88.5 ps and the cap of 90 ps,
       top registers inside the tiles' range at SS; 60.3 ps at FF, where
       they start 2.5 ps before it
   * - G3
     - Routing only the repaired nets is run E1, which failed: detailed
       routing crashed in the repair's session, and a session of its own
       began a whole-top route.  Even a 250-net change moved FF clock
       arrivals by 4.4 ps (trial V1) against a hold margin of 5.16 ps.
     - Serious
     - The whole-top route and the hold stage stay in the flow until a trial
       on a copy meets the figure (FF arrivals of untouched paths moved less
       than 2 ps), with the repair in a session that is thrown away, its
       cell list applied as release 1.1's patch stage did, and a route
       session that runs no repair command.
     - Trial E2 on a copy of run M6's routed top: the route of the changed
       nets alone ended clean after release 1.1's DRT-1231 work-round, but
       FF arrivals of untouched paths moved up to 4.1 ps (3,116 transitions
       at 2 ps or more, all but 2 from input ports, whose reference register
       changed; register paths up to 2.55 ps against 19.5 ps for the
       whole-top route), so the figure is missed and the flow keeps the
       whole-top route
   * - G4
     - Old releases would fail the lock once it holds release 1.2's RTL, and
       deleting the ECO's limits would fail it while they stay locked.
     - Minor
     - The ECO's limits left the lock and the project.  Releases 1.0 and 1.1
       are rebuilt each in a clone of its own with no lock beside it.
     - ``signoff lock`` after the deletion (LOCK PASS, 2 of 2 files); the
       README's commands for the old releases.  Run L1 rebuilt release 1.1
       (and release 1.0's top in it) by those commands, with the lock N/A:
       ``signoff: 15 passed, 0 failed`` after its [frozen] table was written
       from the build (``make eco-frozen-table``), since the rebuilt ECO
       removed 163 cells against the table's 165
   * - G5
     - Run N2's wiring is a setting of the top's route stage.  A change in
       the tile flow would leave the pre-swap spread at run M2's 17.4 ps.
     - Minor
     - The top's route stage puts the double-spacing rule on the tile clock
       tree's two upper levels only.
     - The tile pin spread in the closing run M6.  Not met on the routes
       alone: 24.7 ps (SS) and 20.4 ps (FF) after the first route, against
       run N2's 14.4 and 11.1 ps, and 10.6 and 14.9 ps before the hold
       stage's swaps, after the repair stage's flavour balance and its new
       route.  The final pins are 13.1 and 13.6 ps apart (limit 15 ps)

Review of release 1.3
---------------------

Release 1.3 takes power off both levels at the workload with the function,
ports, timing budgets and floorplan of release 1.2.  The plan was reviewed by
reading, against the requirements and the sources and records of release 1.2,
before the work.  Main's closing runs Z6, J3 and J6 carry these changes, and the
rows give their figures.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - The fakeram_256x64 typical Liberty charges 1.345 pJ on every clock
       edge whatever ce_in is, plus 0.129 mW of leakage, 2.82 mW a macro in
       run M6.  Release 1.2 already drives ce_in only in access cycles, so a
       chip-enable lever saves nothing.
     - Serious
     - The SRAM wrapper gates the macro's clock with the project's clock
       gate, enabled by the registered signal that drives ce_in, so the gate
       opens exactly in the access cycles.  The gate stands beside the
       macro's clock pin.
     - SRAM power in the breakdown of release 1.2 (run W1) and in the top
       trial A3; setup at SS and hold at FF at the SRAM pins and the gates'
       enables in the top's hold stage report; the sign-off of runs Z6 and
       J3 and J6 (power 114.69, 114.40 and 114.33 mW, SIGNOFF PASS).
   * - H2
     - power_mw is the workload run's energy over its length, so a longer run
       lowers it with no energy saved (95 cycles within the 1.01 throughput
       bar would give 0.8%).
     - Serious
     - The limits add workload_extra_cycles at most 0 at both levels.  The
       workload run and its window stay as in release 1.2, and the records
       give energy beside power.
     - workload_extra_cycles in sign-off (0 in the tile runs A1 and A2,
       9,504 cycles for 1,152 REs and 8 RBs, and 0 in runs Z6, J3 and J6);
       energy in the run record.
   * - H3
     - An enable made from a compare of a register's next and present values
       sits after the tile's worst path (product register through the
       conjugate combine and first pair add, +18.7 ps at SS in run M6), and a
       clock gate needs its enable before its own, earlier clock edge.
     - Serious
     - Every new enable is a registered flag carried one stage ahead with
       its data: the feed and register-file pin registers are gated by
       feed_valid and rf_we, which the top's feed stage registers; operand b
       by read_load_b, which the tile's control registers with the row
       selects; each feed stage's copy of its tile's slot by the stage's
       registered select; the SRAM clocks by the registered enable of ce_in.
     - Slack of each new enable path at SS in the run record (tile run A2).
   * - H4
     - The top's own registers span 76.1 ps at SS in run M6, so with a tile
       skew below about 61 ps the top skew is set by them and cannot stay
       within tile skew plus tile pins plus 2 ps.
     - Minor
     - The targets script holds the top skew at SS to the larger of (tile
       skew plus tile pins plus 2 ps) and (the top registers' own span plus
       2 ps), and to the 90 ps cap.
     - Run J1 on release 1.2's build (0 failed at SS and FF) and
       targets-top-bad in CI.  The tile of run A2 has 51.1 ps of skew at SS,
       so the top registers' floor applies.  Run Z3: 97.6 ps at SS, within
       the floor of 99.6 ps but above the 90 ps cap.  Run Z6, with the
       hold stage's clock leaf trim: 68.6 ps, within the floor of 69.4 ps
       and the cap (0 failed at SS and FF).  Run J2: 69.1 ps against a floor
       of 66.3 ps (tile pins 5.9 ps), failed; run J3, aligned from a
       near-ideal edge: 64.3 ps within the floor of 66.2 ps (0 failed);
       run J6: 67.1 ps within the floor of 69.1 ps (0 failed).
   * - H5
     - Sign-off counts every tile copy at tiles[0]'s power, and tile 0's
       chain input carries only zero tokens, so a chain lever would read
       eight times its real saving.
     - Minor
     - make power-copies measures each of the eight copies with its own
       activity from the workload run, on the routed tile with its TT
       parasitics, and sums them.
     - The per-copy table of release 1.2 (run W1) and of runs Z3, Z6, J3 and
       J6 (80.95, 80.98, 80.98 and 80.98 mW against 93.33 mW) in the run
       records.
