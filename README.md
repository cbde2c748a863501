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

![gme_top after placement](runs/img/top_place_run3_small.png)

*gme_top after placement (run T3): eight tiles in a west-to-east row, the
corner-turn SRAMs under tiles 0 and 1 and the Gram SRAMs under tile 7.*

**Status: not signed off.** Both levels are placed at 1.0 GHz with setup met
at SS, and the tile has its clock tree.  Routing, GDS, the hand-off views
from the routed tile and a whole `signoff` run are the next stages; the
scripts for them are committed but have not yet run to the end.  Every open
item is listed below and in `signoff/pending`.

## Targets

Figures name the run (see `runs/index.rst`) and the commit that made them.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Clock, setup at SS with 5% OCV and 30 ps uncertainty | 1.0 GHz | tile WNS +17.9 ps, top +4.6 ps, after placement | P6 7306db6, T3 9b13b53 |
| Hold at FF, 10 ps uncertainty | met | tile +8.0 ps after its clock tree (estimated wires); top open | K1 470f91e |
| Sample input and tready budget | 650 ps | in the flow and sign-off SDC; met at placement | T3 |
| Estimate input budget | 450 ps | in the SDC; met at placement | T3 |
| MF and Gram output budgets | 400 ps | in the SDC; met at placement | T3 |
| Tile utilization | 58% | 58.6% after the clock tree | K1 |
| Tile aspect, height to width | 2:1 | 2.000 (62.64 x 125.28 um) | P6 |
| Channels between tiles | at most 10 um | 4.32 um | T3 |
| Tile clock pin to any flop, skew | 350 ps, 80 ps | 260.7 ps, 37.0 ps at SS (estimated wires); chain registers 7.2 ps apart | K1 |
| Top clock pin to any flop, skew | 600 ps, 100 ps | not yet (no clock tree) | open |
| Chain hop, west pin to east pin | at most 3 cycles | 2 cycles | own check on P6 |
| SLVT share | at most 28% | tile 0.2%, top 0% | P6, T3 |
| Static IR drop | 0.5% tile + 2.5% top | tile 0.44% estimate (placed, default activity); top not run | P6 |
| Tile Liberty at SS, TT and FF | written | from the placed tile only; routed views open | P6 |
| Top on tile models against flat timing | within 10 ps | not run | open |
| Throughput (workload cycles over 8 REs + 36 RBs) | at most 1.01 | 1.0000 (9,504 cycles, 1,152 REs, 8 RBs) | B2 364495c |
| Cells, synthesized | tile about 26,000, top about 14,000 | tile 28,969, top 23,846 | S4, T3 |
| Coverage, lines and branches | 90% | top 100% and 99.6%, tile 100% and 100% | B2 |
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
at both levels, the four-state simulation, the tile's flow through global
placement with its floorplan and scan check (and that check's failing case),
the project's target checks' failing case, and `signoff run --early` on the
placed tile and the synthesized top.  CI calls it through `.ci/run`, which
installs the packages first.

## Building

| Target | What it builds |
|---|---|
| `make tile-place`, `make tile-views` | the tile through placement, and its LEF and Liberty views |
| `make top-place` | the top through placement, against the tile's views |
| `make bench`, `make tile-bench` | the two testbenches with Verilator |
| `make fourstate`, `make scan-shift-tile`, `make targets-tile`, `make targets-top` | the project's own checks |

Every stage writes its database under `build/`, and a stage is redone when
the content of one of its inputs changes.

## Open items

- Clock trees, hold repair, routing, fill and GDS at both levels; the routed
  tile's views; a whole `signoff` run at each level; the model-against-flat
  timing comparison; `make signoff` from a clean checkout; RTL freeze.
- The locked limits plan 52,000 cells for the tile and 28,000 for the top,
  twice the specification's 26,000 and 14,000.  The size check is held to the
  locked figures, and the run table records the synthesized counts against the
  specification's.
- The tile is 62.64 x 125.28 um and the top 556.4 x 187.9 um, larger than the
  specification's 57 x 114 um and 530 x 180 um, because the synthesized tile
  is about 11% above its estimate.
