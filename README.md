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

![gme_top after routing](runs/img/z6_top.png)

*The top of main after routing (run Z6, the closing run): eight tiles in a west-to-east row, the
corner-turn SRAMs under tiles 0 and 1 and the Gram SRAMs under tile 7.*

**Status: main is signed off by `signoff` at commit e9aaa56 (run Z6,
SIGNOFF PASS on gme_tile and gme_top), and every target of the project's own
checks is met.**  `make signoff` from a clean checkout with an empty HOME
ended with `signoff: 12 passed, 0 failed`: both levels' `signoff run`, the
hierarchy check, the scan shift at both levels, the four-state run and the
targets of both levels.  Release 1.2 (commit 9ed98e1, run M7), release 1.1
(f287bf4, run M5) and release 1.0 (1e2e091, run M4) are signed off.
`tb/pending` is empty.

## Targets

Figures name the run (see `runs/index.rst`).  Run Z6 is the closing run of
main, `make signoff` at commit e9aaa56 in the build folder of closing
attempts Z4 and Z5, where the tile (built from an empty folder in Z4) and the
top's placement were current.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, setup at SS with 5% OCV and 30 ps uncertainty | 1.0 GHz | tile +24.2 ps (sign-off); top +5.78 ps (sign-off, func; shift +389.8 ps) | Z6 |
| Hold at FF, 10 ps uncertainty | met | tile +5.32 ps (sign-off); top +6.42 ps (sign-off, both modes; TT +12.8 ps) | Z6 |
| Sample input and tready budget | 650 ps | in the flow and sign-off SDC | U5 |
| Estimate input budget | 450 ps | in the SDC | U1 |
| MF and Gram output budgets | 400 ps | in the SDC | U1 |
| Tile utilization | 58% | 56.5% (final, taps counted; own check 55 to 61%) | Z6 |
| Tile aspect, height to width | 2:1 | 2.000 (62.64 x 125.28 um) | Z6 |
| Channels between tiles | at most 10 um | 4.32 um | Z6 |
| Tile clock pin to any flop, skew | 350 ps, 80 ps | own script 260.5 ps and 58.4 ps at SS, 152.2 ps and 32.7 ps at FF | Z6 |
| Top clock pin to any flop, skew, tile pins | 600 ps, 100 ps, 15 ps | 444.4 ps, skew 68.6 ps, tile pins 9.0 ps apart at SS; 289.4 ps, 58.1 ps and 7.2 ps at FF (own script, extracted, ideal edge at the pin) | Z6 |
| Top skew against its floors (design review G2 and H4) | the larger of tile skew + tile pins + 2 ps and the top registers' span + 2 ps, and never above 90 ps, at SS | 68.6 ps, within its floor of 69.4 ps (the tiles': tile skew 58.4 ps + tile pins 9.0 ps + 2 ps; the top registers span 375.8 to 442.9 ps, inside the tiles' 377.0 to 444.4 ps but for 1.2 ps) and the cap | Z6 |
| Chain hop, west pin to east pin | at most 3 cycles | 2 cycles | Z6 |
| SLVT share | at most 28% | tile 0.8%, top 1.4% (clock tree buffers and the hold stage's swaps) | Z6 |
| Static IR drop | 0.5% tile + 2.5% top | tile 0.07% (sign-off, TT, workload activity); top 1.19% VDD and 1.32% VSS (sign-off) | Z6 |
| Tile Liberty at SS, TT and FF | written | from the routed tile, one session a corner, no driving cell; VDD and VSS as pg_pin groups, every signal pin related to both; views, LEF and black box agree | Z6 |
| Top on tile models against flat timing | within 10 ps | met: 0 of 2,788 tile pins over 10 ps (gaps -4.02 to +3.09 ps at SS setup, -1.09 to +2.27 ps at FF hold); chain hops hold +86.5 ps at FF (own check, Tile model against flat timing) | Z6 |
| Throughput (workload cycles over 8 REs + 36 RBs) | at most 1.01 | 1.0000 (9,504 cycles, 1,152 REs, 8 RBs) | Z6 |
| Cells, synthesized | tile about 26,000, top about 14,000 | tile 28,838, top 26,184 | Z6 |
| Coverage, lines and branches | 90% | top 100% and 100% (609 lines, 268 branches), tile 100% and 100% (119, 31) | Z6 |
| Mutants caught | 26 of 30, 14 of 20 | top 29 and 20 (the survivor is equivalent), tile 30 and 20 | Z6 |
| Power at the workload | reported; goals tile 10.47 mW, top 130.0 mW | tile 9.85 mW, top 114.69 mW with the tiles and SRAMs (sign-off); the eight tile copies with their own activity 80.98 mW (`make power-copies` on Z6's databases, against 93.33 mW in run W1) | Z6 |

## Open items

Every check that misses stands in `tb/pending` with its figure, and is
listed here, row for row.  At run Z6 there is none.

The open points of older releases stand in their own sections below.

## Main after release 1.2

Run Z6 (`runs/resync_repair.rst`) is `make signoff
SIGNOFF_RUN_ARGS=--record` from a clean checkout of commit e9aaa56 with an
empty HOME, in the build folder of closing attempts Z4 and Z5.  Z4 built the
tile from an empty folder at commit 1f856d1, and its `signoff run` passed;
the top's tree stage stopped in Z4 and Z5 and was mended.  In Z6 the tile's
stages and the top's placement were current, the top was built from its
tree stage on, and every check ran at e9aaa56.  Both levels gave SIGNOFF
PASS and every own check passed, in 137 minutes.  Built from an empty folder,
the tile's detailed placement mirrored 6,237 cells where an earlier build of
the same inputs (the one that closing run Z3 used) had mirrored 6,235, so a
rebuild need not repeat a layout figure exactly; the run record gives the
tile figures of both.  Main changes, against release 1.2:

- Resynchronization no longer hangs when the estimate input holds groups of
  a slot that the sample input has dropped (Interface, section
  Resynchronization).  A dropped sample slot start restarts the estimate
  input and the corner-turn loader, an estimate slot start relocks the
  estimate input while the sample input drops, estimate slot starts wait
  while a sample slot start waits in the input buffer, and an estimate slot
  already offered when a dropped or erroneous sample slot start was taken is
  skipped.  After reset or a framing error at most one slot beyond the rest
  of the current one is dropped.  The bench run slot_resync lays fifteen
  resynchronization stimuli after its own; release 1.2's RTL hangs on them.
- The six SRAMs' clocks are gated by their enables (run Y1), the tile's feed
  and register-file pin registers load only with feed_valid and rf_we, the
  tile takes the sample once per matched-filter job, and the top keeps a
  copy of each tile's slot in the feed stages (`runs/release_1_3.rst`).
- The tile's clock tree has BUFx10 levels and leaves sized to a 50 ps slew.
- The top's hold stage trims the clock leaves by threshold flavour before
  it aligns the top registers to the tiles (trial A6), and the tree stage
  aligns them with both trees' top buffers in size and flavour (closing
  attempts Z4 and Z5).  The top skew at SS is 68.6 ps at the tiles' floor,
  against 97.6 ps in closing run Z3 (commit a637a35), which missed the
  90 ps cap of the top's own skew rule.
- The top's repair stage repairs hold to 20 ps ahead of its new route (trial
  A4), the skid buffers give only the flag bits of their second entry, and
  the RE FIFO's entries load on every beat taken into an RB, so that the
  clock gate enables no longer wait for the flush (closing attempts Z1 and
  Z2).
- The Interface states a power-up reset of at least four edges, when framing
  errors take effect and what they may lose, the streamed-estimate
  throughput limit of N = 36, and the gaps of the tile and top interfaces
  that were open.

Against release 1.2 (run M6), setup at SS is +5.78 ps at the top against
+11.2 ps and +24.2 ps in the tile against +18.7 ps, hold at FF +6.42 ps and
+5.32 ps against +5.11 ps and +3.55 ps, the top's power at the workload
114.69 mW against 142.90 mW, and the tile's 9.85 mW against 11.64 mW.  The
top skew at SS fell from 86.5 to 68.6 ps.  The repair stage's hold margin of
20 ps added or resized 9,353 cells (the stage's count).  Release 1.3's power
recovery is not pursued further in main; its goals stand in the locked
limits and are met by this build.  No `make handoff` or `signoff run
--release` has been made for main.

## Release 1.2

Release 1.2 is commit 9ed98e1, signed off by run M7 (`runs/release_1_2.rst`).
Run M6 built both levels by `make signoff` from a clean checkout of commit
9c0f93e and signed them off.  Commit 9ed98e1 changes only the bench, its
cases and the model (the sample count of ERRORS driven to 0xFFFF, run B5),
and run M7 is `make signoff` at that commit in M6's build folder, whose
build steps were up to date; it ran every sign-off step and own check again.
Release 1.2 changes, against release 1.1:

- ERRORS and every register as in release 1.1, now in `rtl/`, the model,
  the bench and the cases; ID reads 0x474D4503.  The bench drives both
  counts of ERRORS to 0xFFFF.  There is no ECO: `eco/`,
  `flow/gme_top_eco/` and the gme_top_eco configuration are gone.
- After power-up, every rst_n pulse acts as one of at least four cycles, so the ports close
  from A4 to R5 and every unit and tile sees one reset interval (Interface,
  section Reset).  The bench run reset_pulse fails on release 1.1's reset
  block (run B3) and passes on release 1.2's (run B4).
- The top's clock tree centres its own registers on the tiles' flop range,
  taken at the transition that the tile pin buffers give (20 ps at SS,
  12 ps at FF), and the route stage keeps the double-spacing rule on the tile
  tree's two upper levels only.  The routes move both, so the repair stage
  (before its repair) and the hold stage balance the tile pins and align
  the top registers again on the extracted wires, by threshold flavour.  The
  top loads SLVT for these swaps only.
- The tile views carry VDD and VSS as pg_pin groups with every signal pin
  related to them, a clock transition axis of 10, 20, 50 and 100 ps, and a
  check that views, LEF and black box agree.

Against release 1.1 (run M5) the top skew at SS fell from 96.0 to 86.5 ps,
under the tiles' floor of 88.5 ps and the cap of 90 ps, and setup at SS rose
from +8.75 to +11.2 ps; the tile pins are 13.1 ps apart at SS against 11.7 ps.
`signoff run --release` passed on both levels on the build of run M7 at the
release commit's records (gme_tile 28 checks, gme_top 30), and `make handoff`
after `make signoff` writes the views of release 1.2 (27 files).

Its pending list was empty at run M7.  Open or not met in release 1.2:

- The routes alone leave the tile pins 24.7 ps (SS) and 20.4 ps (FF) apart,
  above run N2's 14.4 and 11.1 ps (design review G5); the flavour balance
  brings them within the limit.
- At FF the top registers start 2.5 ps before the tiles' flop range (the
  floor and cap are judged at SS).
- The repair trial of the design review's G3 (run E2) routed clean but
  moved FF arrivals of untouched paths by up to 4.1 ps against 2 ps, so the
  flow keeps the whole-top route after repair (`runs/release_1_2.rst`).

## Older releases

Each older release is rebuilt from its commit in a clone of its own, outside
the project's work area, where `signoff lock` finds no lock of a newer
release (the lock holds only the current release's limits, and from release
1.3 on its bench and cases):

    git clone <repository> rel12 && cd rel12 && git checkout 9ed98e1 && make signoff    # release 1.2
    git clone <repository> rel11 && cd rel11 && git checkout f287bf4 && make signoff    # release 1.1
    git clone <repository> rel10 && cd rel10 && git checkout 1e2e091 && make signoff    # release 1.0

Run L1 rebuilt release 1.1 so, with release 1.0's top inside it
(`runs/release_1_2.rst`).  Release 1.0's tile and top signed off with run
M4's figures.  The ECO on that top removed 163 cells where the committed
[frozen] table lists run M5's 165, so the first `make signoff` stopped at
`eco-frozen-check`.  After `make eco-frozen-table` (which rewrites the
clone's copy of `signoff/gme_top_eco_frozen.toml` from the build) and
`make signoff` again in the same folder, it ended `signoff: 15 passed,
0 failed`.  Release 1.2 has not been rebuilt in such a clone yet.  Its
closing runs M6 and M7 ran before release 1.3's lock.

## Release 1.1

Release 1.1 adds the read-only ERRORS register at 0x7, with the counts of
sample framing errors in bits 15:0 and of estimate framing errors in bits
31:16, each held at 0xFFFF, and reads ID as 0x474D4502 (Interface, section
Registers).  The ports, every other register and the tile are unchanged.  It
is an ECO on the routed top of release 1.0 as make rebuilds it:

- In release 1.1 (commit f287bf4) the RTL, model, bench and cases of the change are one patch,
  `eco/release_1_1.patch`, which make applies to a copy of the sources in
  `build/gme_top_eco/source`.  Release 1.0's files are not changed.
- `flow/gme_top_eco/` copies the fan-in cones of the changed registers
  (ERRORS, the response data, STATUS.config_error) from the synthesized
  patched RTL into the routed top and removes the old cells left without a
  load, places the new cells with every old cell locked, puts the new
  registers on clock leaves with room and into one scan chain, routes only
  the changed nets, sizes the new cells on the extracted routes and routes
  their nets again.  Release 1.0's hold stage, finish and GDS stream then run
  unchanged on the patched top.
- Sign-off is `signoff/gme_top_eco.toml`: the top's locked limits, a
  [frozen] table that keeps placement, pins, pin order, outline and clock
  tree of release 1.0's top, and goals of no start cell moved and a bound on
  nets routed again.

![ECO cells of run M5](runs/img/eco_m5_cells.png)

*The south strip of the patched top, x 0 to 135 um and y 10 to 55 um (run
M5): old cells grey, SRAMs blue, the ECO's cells red, most of them in the
channel of the configuration logic between the first two corner-turn SRAMs.*

The record is `runs/eco.rst`.  Figures of the patched top in the closing run
M5 (commit f287bf4), against the rebuilt release 1.0 top of the same build
and against run M4:

| Figure | Limit | Release 1.1, run M5 | Release 1.0, run M5 | Release 1.0, run M4 |
|---|---|---|---|---|
| Setup at SS, sign-off | met | +8.75 ps | +9.26 ps | +12.0 ps |
| Hold at FF and TT, sign-off | met | +5.16 ps, +12.7 ps | +5.16 ps, +12.7 ps | +5.5 ps, +13.4 ps |
| Clock skew at SS and FF (own script) | 100 ps | 96.0 ps, 57.4 ps | 96.0 ps, 57.4 ps | 88.7 ps, 62.0 ps |
| Tile pins at SS and FF (own script) | 15 ps | 11.7 ps, 10.5 ps | 11.7 ps, 10.5 ps | 12.9 ps, 12.9 ps |
| Clock insertion at SS (own script) | 600 ps | 440.6 ps | 440.6 ps | 436.9 ps |
| Static IR drop | 0.5% tile + 2.5% top | tile 0.07% (sign-off, TT, workload activity); top 1.19% VDD and 1.32% VSS (sign-off) | Z6 |
| Power at the workload | reported; goals tile 10.47 mW, top 130.0 mW | tile 9.85 mW, top 114.69 mW with the tiles and SRAMs (sign-off); the eight tile copies with their own activity 80.98 mW (`make power-copies` on Z6's databases, against 93.33 mW in run W1) | Z6 |
| Cells added, removed, moved (frozen) | no start cell moved | 390, 165, 0 | -- | -- |
| Nets with new wires (frozen) | goal 1,560 | 860 | -- | -- |
| Scan chains | within 10% | 2,247 to 2,280 flops (chain 3 with the 32 new registers) | 2,247 and 2,248 flops | 2,247 and 2,248 |
| Coverage, mutants (sign-off) | 90%, 26 of 30 | 100% lines, 99.6% branches, 29 of 30 and 20 of 20 | the same | the same |
| DRC, LVS | clean | 0, pass | 0, pass | 0, pass |

The ECO was first made stage by stage on a copy of run M4's top (run X1,
SIGNOFF PASS on gme_top_eco with setup +8.98 ps and hold +5.15 ps).  In the
closing run's build the first detailed route stopped on DRT-1231 at a pin
400 um from the change; one pass of detailed routing on the rebuilt release
1.0 top with nothing changed stops at the same pin (run V5), so the stop
comes from the released database.  The ECO now routes in sessions of their
own from the globally routed database, and the session after a stop runs
with the wires of that pin's net removed; in run M5 that second session
ended clean.

`make handoff` on run M5's build wrote release 1.1's hand-off views
(27 files, the top's from the patched top and its SDC from the sign-off folder of gme_top_eco).

Release 1.1 (run M5) was open on these points:

- The [frozen] table (`signoff/gme_top_eco_frozen.toml`) names the cells
  that the ECO removed in run M5's build.  The rebuild of release 1.0 does
  not repeat exactly from one machine to another (run M5's differs from run
  M4's from the tile's detailed route on), and the removed repair buffers'
  names follow it: on run M4's top the same ECO removed 163 cells, on run
  M5's 165.  On a build whose removed cells differ, `eco-frozen-check` stops
  the ECO build and the table must be written again from it (`make
  eco-frozen-table`) and reviewed against the patch's cell list.
- DRT-1231 stops detailed routing on run M5's rebuilt release 1.0 top with
  nothing changed, at the scan enable pin of mf_queue/entries[12].entry_data[21]
  (run V5), although every pin had an access point when the router computed
  pin access.  Why the router loses it was not found.  The ECO's route works
  round it in a fresh session with that net's wires removed (`droute.sh`),
  which routed it clean in run M5; release 1.0's own hold-stage trials
  stopped the same way.
- `repair_timing` stops on the routed top in every form tried (RSZ-0074 in an
  incremental global route, a segmentation fault without one), so the ECO
  sizes its cells with a loop of its own and inserts no buffer.
- Clock leaf clock_leaf5260 drives 32 sinks after the ECO in run M5
  (clock_leaf5281 in run X1), the most a leaf may take.

Release 1.2 fixed these points of release 1.1:

- The bench drives only the estimate count of ERRORS to 0xFFFF; the sample
  count's saturation is checked by the model's tests alone.  Release 1.2's
  saturation run drives the sample count to 0xFFFF as well (run B5).
- A one-cycle rst_n pulse while the ports are idle raises both tready
  outputs at edge A5, where the Interface document has them low from A4 to
  R5, and a packet taken then is never answered.  Release 1.0 has the same
  fault; the reset run passes because its one-cycle pulse comes while
  traffic holds the ports closed.  It needed an RTL fix, and no run of
  release 1.1 holds it.  Release 1.2 makes every rst_n pulse after power-up
  act as one of at least four cycles, and its bench run reset_pulse holds the case (it
  fails on release 1.1's reset block in run B3 and passes in run B4).

## Release 1.0

Release 1.0 is commit 1e2e091, as built by `make signoff` from a fresh clone
in run M4 (`runs/closure.rst`); run M5 rebuilt it from commit f287bf4 and
signed it off within run M4's record (SIGNOFF PASS, gme_top 30 checks).  On run M4's build `signoff run --release` passed on both levels (SIGNOFF PASS, gme_tile 28 checks, gme_top 30).  The hand-off views
of release 1.0 are built from such a build, in a clone of commit 1e2e091, by

    make handoff

into `build/handoff/` with a MANIFEST (see the Integration notes, section
Hand-off views).  On run M4's build it wrote 27 files in 122 s.

Weak points of release 1.0 found by the runs and not changed in it:

- The repair stage still routes the whole top again after its repair, since
  incremental detailed routing crashed in session and rerouted everything in
  a session of its own (run E1).  The hold stage's threshold swaps, which move
  no wire, then repair setup and hold to 5 ps.  The top's database has only
  the L and R flavours, so a path already at R has no slower swap.  Release
  1.2 keeps the whole-top route, since its repair trial missed (above).
- The hierarchy comparison reads scan_out[1] of each tile 3.5 to 4.2 ps kinder
  on the views than flat at FF hold (run Q2; within the 10 ps bound); about
  1.5 ps of it lies in the buffer below the tile pin and the rest in the
  view's clock-to-output arc, which was not traced further.
- Sign-off counts each SRAM at its typical Liberty power plus the 3 mW that
  the top's limits state (5.82 mW each), which may count part of it twice;
  the SRAM figures are estimates in any case (typical-only abstract).
- `make handoff` reads the sign-off folders of `make signoff`
  (`build/signoff/`); it stops when they are missing.
- The comparisons in equiv and rtl hold the tiles' scan_in pins at 0, since
  `[[inserted]]` takes only top ports.  The tile's own comparisons show that
  it reads scan_in only while scan_en is 1.
- Detailed routing does not repeat exactly from one machine to another: the
  tile of run M4 signed off at +18.7 ps setup and +3.55 ps hold, the figures
  that run R5 had recorded, while the tile of runs M2 and M3 (bit-identical
  to each other, on another machine) signed off at +17.5 ps and +3.8 ps.
  Run M5 gave the tile +17.5 ps and +3.78 ps again, and release 1.0's top
  +9.26 ps setup and +5.16 ps hold at FF, 142.45 mW, skew 96.0 ps at SS and
  57.4 ps at FF, tile pins 11.7 and 10.5 ps (M4: +12.0 ps, +5.5 ps,
  142.49 mW, 88.7 ps, 62.0 ps, 12.9 and 12.9 ps; M2: +10.7 ps and +3.2 ps).
  The top's skew margin at SS is thus 4.0 ps on run M5's build; it was left
  for the next base revision (the top tree's alignment to the tile pins'
  real drive, below).
- The tile is 62.64 x 125.28 um and the top 556.4 x 187.9 um, larger than the
  specification's 57 x 114 um and 530 x 180 um, because the synthesized tile
  is about 11% above its estimate (Specification, section Size).

Release 1.2 fixed these points of release 1.0:

- The top's clock skew is 96.0 ps of 100 at SS on run M5's build, before
  and after the ECO (88.7 ps in run M4; own script).
  The latest tile flops set it: the top's tree aligns its registers to the
  tile's mean flop arrival measured from an undriven pin at a 75 ps
  transition, while the buffer below each tile pin drives it at about 20 ps
  at SS, so the tiles' flops arrive later than the alignment assumed.
  Release 1.2 aligns the top's registers to the tiles' flop range at the
  pin buffers' transition, and run M6 read 86.5 ps at SS.
- The tile clock pins are 12.9 ps (SS) and 12.9 ps (FF) apart
  against 15 ps (run M4), from the hold stage's threshold swaps on the routed
  tree.  The wiring of run N2 (the tile tree's double-spacing rule on its two
  upper levels only) gave 14.4 and 11.1 ps before any swap, against 17.4 and
  14.6 ps, but it was not in the flow.  Release 1.2 puts it into the top's
  route stage.  The routes alone still leave the pins further apart than
  run N2 did (open in release 1.2, above).
- The tile views' clock transition tables started at 20 ps, and the top
  drives the tile pins at about 12 ps at FF, so the FF view was extrapolated
  by about 8 ps of transition (about 1 ps of arc).  Release 1.2's views have
  a clock transition axis from 10 ps.
- The Liberty views listed VDD and VSS as input pins with no arcs.  Release
  1.2's views carry them as pg_pin groups with every signal pin related to
  them.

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
at both levels, the four-state simulation, the tile's flow through placement
with its floorplan and scan check, the project's target, hierarchy, view-merge,
scan-shift and GDS kit-cell checks on the inputs that must make them fail, and
`signoff run --early` on the placed tile and the synthesized top.  CI calls it
through `.ci/run`, which installs the packages first.  A run from a clean
clone with an empty HOME at commit e9aaa56 gave 10 passed, 0 failed in
15 min 17 s.

## Building

| Target | What it builds |
|---|---|
| `make signoff` | the tile from a clean checkout through its clock tree; the tile to GDS and its hand-off views while the top is synthesized and placed on the clock-tree views; `signoff run` on the tile while the top is built to GDS; then `signoff run` on the top and the project's own checks, in four lanes side by side; `SIGNOFF_RUN_ARGS=--record` passes `--record` to both levels' `signoff run` (the closing run) |
| `make handoff` | after `make signoff`, the hand-off views of both levels in `build/handoff` with a MANIFEST (GDS, LEF, netlists, the tile's Liberty at SS, TT and FF and black-box port declaration, SPEF and SDC of each mode); see the Integration notes |
| `make tile-route`, `make tile-final`, `make tile-views` | the tile through detailed routing, to GDS, and its LEF and Liberty views (one session a corner, clock transition and input transition) |
| `make top-place`, `make top-route`, `make top-eco`, `make top-hold`, `make top-final` | the top through placement on the tile's views after its clock tree, through detailed routing and timing repair on the extracted routes on the final views, threshold swaps of the tile clock tree's buffers (to balance the tile pins at SS and FF) and of the cells on the paths under the hold margin, and to GDS |
| `make bench`, `make tile-bench` | the two testbenches with Verilator |
| `make fourstate`, `make scan-shift-tile`, `make scan-shift-top`, `make targets-tile`, `make targets-top`, `make hierarchy` | the project's own checks |
| `make power-copies`, `make power-breakdown` | power at the workload of each of the eight tile copies with its own activity, and the breakdown by group, unit and clock gate at both levels, from one Verilator run of the top's and tiles' routed netlists (`OWN_TILE_DB`, `OWN_TOP_DB` or `POWER_*_DB`, `POWER_*_SPEF`); reports in `build/own/power` |

Every stage writes its database under `build/`, and a stage is redone when
the content of one of its inputs changes.  Runs repeat with the thread counts
that the make files pin (8 for the tile; 6 for the top, 10 for its routing
and repair stages), though detailed
routing of the tile came out 34 um of wire apart between two runs of the same
commit.
