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

![gme_top after routing](runs/img/top_final_m4.png)

*gme_top after routing (run M4, the closing run): eight tiles in a west-to-east row, the
corner-turn SRAMs under tiles 0 and 1 and the Gram SRAMs under tile 7.*

**Status: both levels signed off from a clean checkout, every own check passing; release 1.0.**  `make signoff` from a fresh clone of commit
1e2e091 (run M4, `runs/closure.rst`), with an empty HOME and a build folder
of its own, rebuilt both levels to GDS and ended with SIGNOFF PASS on gme_tile (27 checks) and gme_top (29 checks, on the tile's final views), and every own check passing (targets at SS and FF, hierarchy, both scan shifts, four-state): `signoff: 12 passed, 0 failed`.
`signoff run --record` ran inside it on both levels (`runs/signoff.csv`), and
`signoff run --release` on both levels of the same build (separate runs,
`--out build/signoff_release/`) ended in SIGNOFF PASS: gme_tile with 28
checks, gme_top with 30.  The RTL is
frozen (`runs/rtl_freeze.rst`).  Open items are listed below with their
figures.

## Targets

Figures name the run (see `runs/index.rst`) and the commit that made them.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Clock, setup at SS with 5% OCV and 30 ps uncertainty | 1.0 GHz | tile +18.7 ps (sign-off); top +12.0 ps (sign-off, both modes) | M4 1e2e091 |
| Hold at FF, 10 ps uncertainty | met | tile +3.55 ps (sign-off); top +5.5 ps (sign-off, both modes; TT +13.4 ps) | M4 |
| Sample input and tready budget | 650 ps | in the flow and sign-off SDC | U5 |
| Estimate input budget | 450 ps | in the SDC | U1 |
| MF and Gram output budgets | 400 ps | in the SDC | U1 |
| Tile utilization | 58% | 58.8% (final, taps counted) | R5 |
| Tile aspect, height to width | 2:1 | 2.000 (62.64 x 125.28 um) | R5 |
| Channels between tiles | at most 10 um | 4.32 um | M4 |
| Tile clock pin to any flop, skew | 350 ps, 80 ps | 273.8 ps, 56.5 ps at SS (mid arrivals, extracted); own script 252.6 ps and 73.5 ps at SS, 154.8 ps and 44.3 ps at FF; chain registers 16.4 ps apart | M4 |
| Top clock pin to any flop, skew, tile pins | 600 ps, 100 ps, 15 ps | 436.9 ps, skew 88.7 ps, tile pins 12.9 ps apart at SS; 279.5 ps, 62.0 ps and 12.9 ps at FF (own script, extracted, ideal edge at the pin) | M4 |
| Chain hop, west pin to east pin | at most 3 cycles | 2 cycles | own check on R5 |
| SLVT share | at most 28% | tile 0.8%, top 0.0% | R5 (the tile of M4), M4 |
| Static IR drop | 0.5% tile + 2.5% top | tile 0.12% (sign-off, TT, workload activity); top 1.82% VDD and 1.68% VSS (sign-off, at the SRAMs) | M4 |
| Tile Liberty at SS, TT and FF | written | from the routed tile, one session a corner, clock transition and input transition, no driving cell; checks with the tile's derates, as tables over clock and data transition | M4 |
| Top on tile models against flat timing | within 10 ps | met: 0 of 2,788 tile pins over 10 ps at SS setup and at FF hold (worst -6.06 ps and +4.47 ps, scan_out pins; functional pins within 3.0 ps); chain hops hold +82.4 ps at FF (own check, Tile model against flat timing) | M4 |
| Throughput (workload cycles over 8 REs + 36 RBs) | at most 1.01 | 1.0000 (9,504 cycles, 1,152 REs, 8 RBs) | B2 364495c |
| Cells, synthesized | tile about 26,000, top about 14,000 | tile 28,969, top 23,846 | S4, T3 |
| Coverage, lines and branches | 90% | top 100% and 99.6%, tile 100% and 100% (sign-off) | M4 |
| Mutants caught | 26 of 30, 14 of 20 | top 29 and 20, tile 30 and 20 | B2 |

## Release 1.0

Release 1.0 is commit 1e2e091, as built by `make signoff` from a fresh clone
in run M4 (`runs/closure.rst`).  `signoff run --release` passed on both levels of its build (SIGNOFF PASS, gme_tile 28 checks, gme_top 30).  The hand-off views
are built from that build by

    make handoff

into `build/handoff/` with a MANIFEST (see the Integration notes, section
Hand-off views).  On run M4's build it wrote 27 files in 122 s.

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog: `tile/` (gme_tile), `top/` (gme_top), `lib/` (clock gate, SRAM and synchronizer wrappers) |
| `tb/` | Self-checking testbenches: gme_top (nine runs from model-generated cases) and gme_tile on its own |
| `model/` | Bit-exact reference model in Python, its tests, and the case generator for `tests/cases/` |
| `constraints/` | SDC by level and mode: `flow.sdc` for the flow, `func.sdc` and `shift.sdc` for sign-off |
| `flow/` | ORFS synthesis settings and the project's own Tcl stages for each level |
| `signoff/` | Sign-off configuration, locked limits, pending list, and the project's own checks (`signoff/own/`) |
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
clone with an empty HOME at commit 5b8bad3 gave 10 passed, 0 failed in
36 min, while run M4 used the machine beside it (18 min 42 s alone at
a282d51).

## Building

| Target | What it builds |
|---|---|
| `make signoff` | the tile from a clean checkout through its clock tree; the tile to GDS and its hand-off views while the top is synthesized and placed on the clock-tree views; `signoff run` on the tile while the top is built to GDS; then `signoff run` on the top and the project's own checks on the final databases, in four lanes side by side; `SIGNOFF_RUN_ARGS=--record` passes `--record` to both levels' `signoff run` (the closing run) |
| `make handoff` | after `make signoff`, the hand-off views of both levels in `build/handoff` with a MANIFEST (GDS, LEF, netlists, the tile's Liberty at SS, TT and FF and black-box port declaration, SPEF and SDC of each mode); see the Integration notes |
| `make tile-route`, `make tile-final`, `make tile-views` | the tile through detailed routing, to GDS, and its LEF and Liberty views (one session a corner, clock transition and input transition) |
| `make top-place`, `make top-route`, `make top-eco`, `make top-hold`, `make top-final` | the top through placement on the tile's views after its clock tree, through detailed routing and timing repair on the extracted routes on the final views, threshold swaps of the tile clock tree's buffers (to balance the tile pins at SS and FF) and of the cells on the paths under the hold margin, and to GDS |
| `make bench`, `make tile-bench` | the two testbenches with Verilator |
| `make fourstate`, `make scan-shift-tile`, `make scan-shift-top`, `make targets-tile`, `make targets-top`, `make hierarchy` | the project's own checks |

Every stage writes its database under `build/`, and a stage is redone when
the content of one of its inputs changes.  Runs repeat with the thread counts
that the make files pin (8 for the tile; 6 for the top, 10 for its routing
and repair stages), though detailed
routing of the tile came out 34 um of wire apart between two runs of the same
commit.

## Open items

Every check that misses stands in `signoff/pending` with its figure.
After run M4 the list is empty: every sign-off check and every own check
passed.  Weak points found by the runs and not changed:

- The top's clock skew is 88.7 ps of 100 at SS (own script, run M4).
  The latest tile flops set it: the top's tree aligns its registers to the
  tile's mean flop arrival measured from an undriven pin at a 75 ps
  transition, while the buffer below each tile pin drives it at about 20 ps
  at SS, so the tiles' flops arrive later than the alignment assumed.  The
  alignment was not changed.
- The tile clock pins are 12.9 ps (SS) and 12.9 ps (FF) apart
  against 15 ps (run M4), from the hold stage's threshold swaps on the routed
  tree.  The wiring of run N2 (the tile tree's double-spacing rule on its two
  upper levels only) gave 14.4 and 11.1 ps before any swap, against 17.4 and
  14.6 ps, but it is not in the flow.
- The repair stage still routes the whole top again after its repair, since
  incremental detailed routing crashed in session and rerouted everything in
  a session of its own (run E1).  The hold stage's threshold swaps, which move
  no wire, then repair setup and hold to 5 ps.  The top's database has only
  the L and R flavours, so a path already at R has no slower swap.
- The hierarchy comparison reads scan_out[1] of each tile 3.5 to 4.2 ps kinder
  on the views than flat at FF hold (run Q2; within the 10 ps bound); about
  1.5 ps of it lies in the buffer below the tile pin and the rest in the
  view's clock-to-output arc, which was not traced further.
- The tile views' clock transition tables start at 20 ps, and the top drives
  the tile pins at about 12 ps at FF, so the FF view is extrapolated by about
  8 ps of transition (about 1 ps of arc).
- The Liberty views list VDD and VSS as input pins with no arcs.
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
- The tile is 62.64 x 125.28 um and the top 556.4 x 187.9 um, larger than the
  specification's 57 x 114 um and 530 x 180 um, because the synthesized tile
  is about 11% above its estimate (Specification, section Size).
