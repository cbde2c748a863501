# Junco-GME

Junco-GME is the uplink Gram-matrix and matched-filter engine of a 64-antenna,
8-layer massive-MIMO baseband chip, one engine for each 100 MHz NR carrier.
For every resource block it forms the upper triangle of the channel Gram
matrix (36 entries), and for every data resource element the 8 matched-filter
outputs over all 64 antennas, exactly, in 24-bit I and Q with a block exponent.
It is built in ASAP7 at 1.0 GHz as eight copies of one hardened tile
(gme_tile, 8 antennas, 8 complex lanes and a partial-sum chain) under a top
(gme_top) with the stream interfaces, a corner-turn buffer of four
256x64 SRAMs and a Gram buffer of two.

![gme_top after routing](runs/img/j6_top.png)

*The top of main after routing (run J6, the closing run): eight tiles in a west-to-east row, the
corner-turn SRAMs under tiles 0 and 1 and the Gram SRAMs under tile 7.*

**Status: main is signed off by `signoff` at commit c07f2ea (run J6,
SIGNOFF PASS on gme_tile and gme_top), and every target of the project's own
checks is met.**  `make signoff` from a clean checkout with an empty HOME
ended with `signoff: 12 passed, 0 failed`: both levels' `signoff run`, the
hierarchy check, the scan shift at both levels, the four-state run and the
targets of both levels.  Release 1.2 (commit 9ed98e1, run M7), release 1.1
(f287bf4, run M5) and release 1.0 (1e2e091, run M4) are signed off.
`tb/pending` is empty.  Commits after c07f2ea change no RTL, constraint or
flow file.  They add records and documents, and a bench of the tile at 6 and
7 lanes with its check in CI (run B8, `runs/tile_lanes.rst`).

## Targets

Figures name the run (see `runs/index.rst`).  Run J6 is the closing run of
main, `make signoff` at commit c07f2ea in the build folder where the top was
built from synthesis at commit db88a2f, whose RTL, constraints and flow are
those of c07f2ea; the tile there is run J3's.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, setup at SS with 5% OCV and 30 ps uncertainty | 1.0 GHz | tile +24.2 ps (sign-off); top +4.52 ps (sign-off, func; shift +411.5 ps) | J6 |
| Hold at FF, 10 ps uncertainty | met | tile +5.32 ps (sign-off); top +12.8 ps (sign-off, both modes; TT +23.5 ps) | J6 |
| Sample input and tready budget | 650 ps | in the flow and sign-off SDC | U5 |
| Estimate input budget | 450 ps | in the SDC | U1 |
| MF and Gram output budgets | 400 ps | in the SDC | U1 |
| Tile utilization | 58% | 56.5% (final, taps counted; own check 55 to 61%) || J6 |
| Tile aspect, height to width | 2:1 | 2.000 (62.64 x 125.28 um) || J6 |
| Channels between tiles | at most 10 um | 4.32 um || J6 |
| Tile clock pin to any flop, skew | 350 ps, 80 ps | own script 260.5 ps and 58.4 ps at SS, 152.2 ps and 32.7 ps at FF || J6 |
| Top clock pin to any flop, skew, tile pins | 600 ps, 100 ps, 15 ps | 438.6 ps, skew 67.1 ps, tile pins 8.8 ps apart at SS; 278.6 ps, 50.4 ps and 9.7 ps at FF (own script, extracted, ideal edge at the pin) | J6 |
| Top skew against its floors (design review G2 and H4) | the larger of tile skew + tile pins + 2 ps and the top registers' span + 2 ps, and never above 90 ps, at SS | 67.1 ps, within its floor of 69.1 ps (the tiles': tile skew 58.4 ps + tile pins 8.8 ps + 2 ps; the top registers span 380.7 to 436.7 ps, inside the tiles' 371.5 to 438.6 ps) and the cap | J6 |
| Chain hop, west pin to east pin | at most 3 cycles | 2 cycles || J6 |
| SLVT share | at most 28% | tile 0.8%, top 1.1% (clock tree buffers and the hold stage's swaps) | J6 |
| Static IR drop | 0.5% tile + 2.5% top | tile 0.07% (sign-off, TT, workload activity); top 1.19% VDD and 1.36% VSS (sign-off) | J6 |
| Tile Liberty at SS, TT and FF | written | from the routed tile, one session a corner, no driving cell; VDD and VSS as pg_pin groups, every signal pin related to both; views, LEF and black box agree || J6 |
| Top on tile models against flat timing | within 10 ps | met: 0 of 2,788 tile pins over 10 ps (gaps -4.07 to +3.93 ps at SS setup, -1.75 to +2.39 ps at FF hold); chain hops hold +85.3 ps at FF (own check, Tile model against flat timing) | J6 |
| Throughput (workload cycles over 8 REs + 36 RBs) | at most 1.01 | 1.0000 (9,504 cycles, 1,152 REs, 8 RBs) || J6 |
| Cells, synthesized | tile about 26,000, top about 14,000 | tile 28,838, top 26,373 | J6 |
| Coverage, lines and branches | 90% | top 100% and 100% (685 lines, 310 branches), tile 100% and 100% (119, 31) | J6 |
| Mutants caught | 26 of 30, 14 of 20 | top 29 and 20 (the survivor is equivalent), tile 30 and 20 | J6 |
| Power at the workload | reported; goals tile 10.47 mW, top 130.0 mW | tile 9.85 mW, top 114.33 mW with the tiles and SRAMs (sign-off); the eight tile copies with their own activity 80.98 mW (`make power-copies` on J6's databases, against 93.33 mW in run W1) | J6 |

## Open items

Every check that misses stands in `tb/pending` with its figure, and is
listed here, row for row.  At run J6 there is none.  The model's tests hold
one listed miss, a strict expected failure on an input that the Interface
(section Resynchronization) states to stop both streams until reset: a slot
given up and sent one RB short after its late slot start, followed by a slot
without slot start that starts one RB before the upstream waits for its third
group.  The bench does not lay it, since the run would end in its watchdog.

The open points of older releases stand in their own sections below.

## Main after release 1.2

Run J6 (`runs/resync_late_slot.rst`) is `make signoff
SIGNOFF_RUN_ARGS=--record` from a clean checkout of commit c07f2ea with an
empty HOME.  Its build folder held the tile of run J3, whose inputs are
unchanged, and the top built from synthesis at commit db88a2f, whose RTL,
constraints and flow are those of c07f2ea.  Every check ran at c07f2ea.  Both
levels gave SIGNOFF PASS and every own check passed, in 45 minutes.  The
tile's figures equal those of runs J3 and Z6.  Main changes, against release
1.2:

- Resynchronization resumes on every upstream fault that keeps the lead
  rule, but for one input that needs two more faults after an error or a
  reset (Interface, section Resynchronization).  A dropped sample slot start
  restarts the estimate input and the corner-turn loader, an estimate slot
  start relocks the estimate input while the sample input drops, estimate
  slot starts wait while a sample slot start waits in the input buffer, an
  estimate slot already offered when a dropped or erroneous sample slot
  start was taken is skipped, and the estimate input gives up a held slot
  once its third group comes while the sample input drops.  The slot is kept
  after reset while nothing was dropped, and after the late slot start of
  the slot given up last while the RBs started since are no more than that
  slot's estimate RBs.  A paired group frees its group slot once its loads
  begin, and each RB of a group goes into either half of its corner-turn
  SRAM, so a group that the sample stream cuts short no longer holds the
  groups after it.  After reset or a framing error at most one slot beyond
  the rest of the current one is dropped.  The bench run slot_resync lays
  thirty-six resynchronization stimuli after its own.
- The six SRAMs' clocks are gated by their enables (run Y1), the tile's feed
  and register-file pin registers load only with feed_valid and rf_we, the
  tile takes the sample once per matched-filter job, and the top keeps a
  copy of each tile's slot in the feed stages (`runs/release_1_3.rst`).
- The tile's clock tree has BUFx10 levels and leaves sized to a 50 ps slew.
- The top's hold stage trims the clock leaves by threshold flavour before
  it aligns the top registers to the tiles (trial A6), and aligns them from
  a near-ideal clock edge, as the targets time them (closing attempt J2).
  The tree stage aligns them with both trees' top buffers in size and
  flavour (closing attempts Z4 and Z5).  The top skew at SS is 67.1 ps
  (run J6), within the tiles' floor of 69.1 ps, against 97.6 ps in closing run Z3
  (commit a637a35), which missed the 90 ps cap of the top's own skew rule.
- The top's repair stage repairs hold to 20 ps ahead of its new route (trial
  A4), the skid buffers give only the flag bits of their second entry, and
  the RE FIFO's entries load on every beat taken into an RB, so that the
  clock gate enables no longer wait for the flush (closing attempts Z1 and
  Z2).
- The Interface states a power-up reset of at least four edges, when framing
  errors take effect and what they may lose, the streamed-estimate
  throughput limit of N = 36, and the gaps of the tile and top interfaces
  that were open.

Against release 1.2 (run M6), setup at SS is +4.52 ps at the top against
+11.2 ps and +24.2 ps in the tile against +18.7 ps, hold at FF +12.8 ps and
+5.32 ps against +5.11 ps and +3.55 ps, the top's power at the workload
114.33 mW against 142.90 mW, and the tile's 9.85 mW against 11.64 mW.  The
top skew at SS fell from 86.5 to 67.1 ps.  The repair stage's hold margin of
20 ps added or resized 9,161 cells (the stage's count).  Release 1.3's power
recovery is not pursued further in main; its goals stand in the locked
limits and are met by this build.  No `make handoff` or `signoff run
--release` has been made for main.  Main's layout is built from RTL and
needs no ECO or metal change.  Release 1.1's ECO patch and scripts stand in
`eco/release_1_1`, outside the build and CI, and run at commit f287bf4
(Release 1.1 below).

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog: `tile/` (gme_tile), `top/` (gme_top), `lib/` (clock gate, SRAM and synchronizer wrappers) |
| `tb/` | Self-checking testbenches: gme_top (twelve runs from model-generated cases) and gme_tile on its own, and the list of open items (`tb/pending`) |
| `model/` | Bit-exact reference model in Python, its tests, and the case generator for `tests/cases/` |
| `constraints/` | SDC by level and mode: `flow.sdc` for the flow, `func.sdc` and `shift.sdc` for sign-off |
| `flow/` | ORFS synthesis settings and the project's own Tcl stages for each level |
| `designs/` | Design description of the tile for sign-off |
| `signoff/` | Sign-off configuration, locked limits and the project's own checks (`signoff/own/`) |
| `doc/` | Specification, interface, top design, integration notes, design review |
| `runs/` | Run table and records with report excerpts and layout pictures |
| `eco/` | Release 1.1's metal ECO (patch, flow, sign-off files), which the build and CI do not read; it runs at commit f287bf4 (`eco/README.rst`) |

## Tools

The project needs the machine's `signoff` command (the project's sign-off;
only SIGNOFF PASS is signed off), OpenROAD with OpenROAD-flow-scripts
(`FLOW_HOME`, ASAP7 platform), Yosys with read_slang, Verilator, Icarus
Verilog, KLayout and Python 3 with NumPy and pytest.  `.ci/run` installs the
Debian packages it needs (python3-pytest, python3-numpy, bc) before it runs
the tests.

## Testing

The test command is

    make ci

which runs the model's tests, `signoff run --only lock,design,bench,coverage,mutants`
at both levels, the tile bench at 6 and 7 lanes with its check on a changed
line of the split job control, the four-state simulation, the tile's flow through placement
with its floorplan and scan check, the project's target, hierarchy, view-merge,
scan-shift and GDS kit-cell checks on the inputs that must make them fail, and
`signoff run --early` on the placed tile and the synthesized top.  CI calls it
through `.ci/run`, which installs the packages first.  A run from a clean
clone with an empty HOME at commit 3ef7a7d (run B8's bench) gave 11 passed,
0 failed in 18 min 58 s, while a tile sign-off function check ran beside it
on the same machine.

## Building

| Target | What it builds |
|---|---|
| `make signoff` | the tile from a clean checkout through its clock tree; the tile to GDS and its hand-off views while the top is synthesized and placed on the clock-tree views; `signoff run` on the tile while the top is built to GDS; then `signoff run` on the top and the project's own checks, in four lanes side by side; `SIGNOFF_RUN_ARGS=--record` passes `--record` to both levels' `signoff run` (the closing run) |
| `make handoff` | after `make signoff`, the hand-off views of both levels in `build/handoff` with a MANIFEST (GDS, LEF, netlists, the tile's Liberty at SS, TT and FF and black-box port declaration, SPEF and SDC of each mode); see the Integration notes |
| `make tile-route`, `make tile-final`, `make tile-views` | the tile through detailed routing, to GDS, and its LEF and Liberty views (one session a corner, clock transition and input transition) |
| `make top-place`, `make top-route`, `make top-eco`, `make top-hold`, `make top-final` | the top through placement on the tile's views after its clock tree, through detailed routing and timing repair on the extracted routes on the final views, threshold swaps of the tile clock tree's buffers (to balance the tile pins at SS and FF) and of the cells on the paths under the hold margin, and to GDS |
| `make bench`, `make tile-bench` | the two testbenches with Verilator |
| `make tile-bench-lanes`, `make tile-bench-lanes-bad` | the tile at 6 and at 7 lanes against `tb/gme_tile_lanes_tb.sv`, six runs each, and the same bench at 6 lanes on the tile with one line of its split job control changed (`tests/cases/own/tile_lanes_bad.patch`), which must fail; both in CI |
| `make fourstate`, `make scan-shift-tile`, `make scan-shift-top`, `make targets-tile`, `make targets-top`, `make hierarchy` | the project's own checks |
| `make power-copies`, `make power-breakdown` | power at the workload of each of the eight tile copies with its own activity, and the breakdown by group, unit and clock gate at both levels, from one Verilator run of the top's and tiles' routed netlists (`OWN_TILE_DB`, `OWN_TOP_DB` or `POWER_*_DB`, `POWER_*_SPEF`); reports in `build/own/power` |

Every stage writes its database under `build/`, and a stage is redone when
the content of one of its inputs changes.  Runs repeat with the thread counts
that the make files pin (8 for the tile; 6 for the top, 10 for its routing
and repair stages), though detailed
routing of the tile came out 34 um of wire apart between two runs of the same
commit.
