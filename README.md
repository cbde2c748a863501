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

![gme_top after routing](runs/img/top_final_u1.png)

*gme_top after routing (run U1): eight tiles in a west-to-east row, the
corner-turn SRAMs under tiles 0 and 1 and the Gram SRAMs under tile 7.*

**Status: not signed off.**  Both levels have been taken to GDS and through a
whole `signoff` run.  gme_tile reaches SIGNOFF OPEN: 25 checks pass, and the
one open item, the slew of a single register net, stands in
`signoff/pending`.  gme_top reaches GDS with its clock tree, routing and views, and
ends in SIGNOFF FAIL (18 checks pass) on hold, clock skew, drop, the
tile tree's wide wires and the items listed under Open items.  The RTL is
frozen (`runs/rtl_freeze.rst`).

## Targets

Figures name the run (see `runs/index.rst`) and the commit that made them.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Clock, setup at SS with 5% OCV and 30 ps uncertainty | 1.0 GHz | tile WNS +4.4 ps (extracted, final); top top -10.5 ps on 3 endpoints (sign-off, mode func) | R4 373b070, U1 b2fcaad |
| Hold at FF, 10 ps uncertainty | met | tile +3.3 ps (extracted, final); top top -45.9 ps on 468 endpoints (sign-off) | R4, U1 |
| Sample input and tready budget | 650 ps | in the flow and sign-off SDC | U1 |
| Estimate input budget | 450 ps | in the SDC | U1 |
| MF and Gram output budgets | 400 ps | in the SDC | U1 |
| Tile utilization | 58% | 58.7% (final, taps counted) | R4 |
| Tile aspect, height to width | 2:1 | 2.000 (62.64 x 125.28 um) | R4 |
| Channels between tiles | at most 10 um | 4.32 um | U1 |
| Tile clock pin to any flop, skew | 350 ps, 80 ps | 272.9 ps, 56.5 ps at SS (mid arrivals, extracted); own script 251.5 ps and 73.3 ps; chain registers 17.3 ps apart | R4 |
| Top clock pin to any flop, skew, tile pins | 600 ps, 100 ps, 15 ps | 474.9 ps; skew 140.7 ps (own script, fails); tile pins 156.0 to 174.0 ps, 18 ps apart | U1 |
| Chain hop, west pin to east pin | at most 3 cycles | 2 cycles | own check on R4 |
| SLVT share | at most 28% | tile 0.8%, top 0.0% | R4, U1 |
| Static IR drop | 0.5% tile + 2.5% top | tile 0.12% (sign-off, TT, workload activity); top 2.81% VDD, 2.69% VSS (sign-off, at the SRAMs) | R4, U1 |
| Tile Liberty at SS, TT and FF | written | from the routed tile, one session a corner and input transition, no driving cell; checks as tables over 5 to 320 ps | R4 |
| Top on tile models against flat timing | within 10 ps | chain hops hold +84.3 ps at FF; model kinder than flat by up to 33.1 ps (SS setup) and 36.0 ps (FF hold), 1,475 and 2,688 of 2,788 pins over 10 ps | U1 |
| Throughput (workload cycles over 8 REs + 36 RBs) | at most 1.01 | 1.0000 (9,504 cycles, 1,152 REs, 8 RBs) | B2 364495c |
| Cells, synthesized | tile about 26,000, top about 14,000 | tile 28,969, top 23,846 | S4, T3 |
| Coverage, lines and branches | 90% | top 100% and 99.6%, tile 100% and 100% (tile, sign-off of R4) | B2, R4 |
| Mutants caught | 26 of 30, 14 of 20 | top 29 and 20, tile 30 and 20 | B2 |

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
clone with an empty HOME took 1,172 s (10 passed, 0 failed, commit fcd0e12).

## Building

| Target | What it builds |
|---|---|
| `make signoff` | both levels from a clean checkout to GDS, the tile's hand-off views, `signoff run` on each level, then the project's own checks on the final databases |
| `make tile-route`, `make tile-final`, `make tile-views` | the tile through detailed routing, to GDS, and its LEF and Liberty views (one session a corner, clock transition and input transition) |
| `make top-place`, `make top-route`, `make top-eco`, `make top-final` | the top through placement on the tile's views after its clock tree, through detailed routing and timing repair on the extracted routes on the final views, and to GDS |
| `make bench`, `make tile-bench` | the two testbenches with Verilator |
| `make fourstate`, `make scan-shift-tile`, `make scan-shift-top`, `make targets-tile`, `make targets-top`, `make hierarchy` | the project's own checks |

Every stage writes its database under `build/`, and a stage is redone when
the content of one of its inputs changes.  Runs repeat with the thread counts
that the make files pin (8 for the tile, 6 for the top), though detailed
routing of the tile came out 34 um of wire apart between two runs of the same
commit.

## Open items

Every miss of the last runs stands in `signoff/pending` with its figure.  The
main ones:

- gme_tile: one register net (full.operands/mask[0], 40 loads) reaches
  355.6 ps of slew at SS against 320 ps.  A scripted ECO on the routed tile
  rerouted every net and stopped, so the fix is repair with a slew margin
  before detailed routing, in the next full run.
- gme_top: the final top (run U1) misses hold at FF by up to 45.9 ps on 468
  endpoints and setup at SS by 10.5 ps on 3, its clock skew is 140.7 ps and
  its tile pins 18 ps apart, three Rect Only markers sit on one tile-tree
  net, the deck forbids its double width (M4.W.3), the static drop reaches 2.81% against 2.5% at the SRAMs, the tile
  views read up to 36 ps kinder than flat timing, and the equivalence, RTL,
  structure and LVS checks have open items.  The causes and
  the fixes for the next run are in `runs/top_route.rst`, and each item has
  its row in `signoff/pending`.
- `make signoff` ran once from a clean checkout (commit 373b070, 7,358 s).
  The tile was rebuilt to GDS and judged (SIGNOFF FAIL on three items fixed
  since: the unread test_mode, the slew above and the missing record), but the
  top's global routing was stopped by a kill meant for another run, so the top
  has no verdict from that run (see `runs/signoff_clean.rst`).
- The locked limits plan 52,000 cells for the tile and 28,000 for the top,
  twice the specification's 26,000 and 14,000.  The size check is held to the
  locked figures, and the run table records the synthesized counts against the
  specification's.
- The tile is 62.64 x 125.28 um and the top 556.4 x 187.9 um, larger than the
  specification's 57 x 114 um and 530 x 180 um, because the synthesized tile
  is about 11% above its estimate.
