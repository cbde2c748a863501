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

![gme_top after routing](runs/img/top_final_u5.png)

*gme_top after routing (run U5): eight tiles in a west-to-east row, the
corner-turn SRAMs under tiles 0 and 1 and the Gram SRAMs under tile 7.*

**Status: both levels signed off; the clean-checkout run is still open.**
gme_tile is signed off: `signoff run` on its final layout (run R5) ends in
SIGNOFF PASS with 26 checks passed.  gme_top is signed off on the tile's
final views: `signoff run` on its final layout (run U5, commit d6299e7) ends
in SIGNOFF PASS with 29 checks passed.  Both came from incremental builds;
`make signoff` has not yet reached a verdict on gme_top from a clean
checkout (see Open items).  The project's own target
scripts pass at both levels; the hierarchy comparison leaves 16 scan pins of
a same-tile scan loop over its 10 ps bound (`signoff/pending`).  The RTL is
frozen (`runs/rtl_freeze.rst`).

## Targets

Figures name the run (see `runs/index.rst`) and the commit that made them.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Clock, setup at SS with 5% OCV and 30 ps uncertainty | 1.0 GHz | tile +18.7 ps (sign-off); top +13.1 ps (sign-off, mode func) | R5 405247a, U5 d6299e7 |
| Hold at FF, 10 ps uncertainty | met | tile +3.5 ps (sign-off); top +0.65 ps (sign-off; TT +10.3 ps) | R5, U5 |
| Sample input and tready budget | 650 ps | in the flow and sign-off SDC | U5 |
| Estimate input budget | 450 ps | in the SDC | U1 |
| MF and Gram output budgets | 400 ps | in the SDC | U1 |
| Tile utilization | 58% | 58.8% (final, taps counted) | R5 |
| Tile aspect, height to width | 2:1 | 2.000 (62.64 x 125.28 um) | R5 |
| Channels between tiles | at most 10 um | 4.32 um | U5 |
| Tile clock pin to any flop, skew | 350 ps, 80 ps | 273.8 ps, 56.5 ps at SS (mid arrivals, extracted); own script 252.6 ps and 73.5 ps; chain registers 16.4 ps apart | R5 |
| Top clock pin to any flop, skew, tile pins | 600 ps, 100 ps, 15 ps | 431.5 ps, skew 85.2 ps, tile pins 11.7 ps apart (own script, extracted, SS) | U5 |
| Chain hop, west pin to east pin | at most 3 cycles | 2 cycles | own check on R5 |
| SLVT share | at most 28% | tile 0.8%, top 0.0% | R5, U5 |
| Static IR drop | 0.5% tile + 2.5% top | tile 0.12% (sign-off, TT, workload activity, R4); top 1.82% VDD, 1.68% VSS (sign-off, at the SRAMs) | R4, U5 |
| Tile Liberty at SS, TT and FF | written | from the routed tile, one session a corner, clock transition and input transition, no driving cell; checks with the tile's derates, as tables over clock and data transition | R5 |
| Top on tile models against flat timing | within 10 ps | 2,772 of 2,788 tile pins within 10 ps (mean +1.2 ps SS setup, -0.8 ps FF hold); the 16 others are the same-tile scan loop, up to 33.7 ps pessimistic; chain hops hold +86.3 ps at FF | R5, U5 |
| Throughput (workload cycles over 8 REs + 36 RBs) | at most 1.01 | 1.0000 (9,504 cycles, 1,152 REs, 8 RBs) | B2 364495c |
| Cells, synthesized | tile about 26,000, top about 14,000 | tile 28,969, top 23,846 | S4, T3 |
| Coverage, lines and branches | 90% | top 100% and 99.6%, tile 100% and 100% (sign-off of R5 and U5) | R5, U5 |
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
| `make signoff` | both levels from a clean checkout to GDS, the tile's hand-off views, `signoff run` on each level, then the project's own checks on the final databases, in four lanes side by side |
| `make tile-route`, `make tile-final`, `make tile-views` | the tile through detailed routing, to GDS, and its LEF and Liberty views (one session a corner, clock transition and input transition) |
| `make top-place`, `make top-route`, `make top-eco`, `make top-hold`, `make top-final` | the top through placement on the tile's views after its clock tree, through detailed routing and timing repair on the extracted routes on the final views, a threshold swap of the registers that launch the last hold misses, and to GDS |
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

- gme_top's hold at FF passes by 0.65 ps (run U5).  The repair stage routes
  the whole top again after its repair, which moves arrivals by up to about
  10 ps; the hold stage after it swaps threshold flavours only, and has no
  move for a miss whose launching register is already at the slowest
  flavour.
- The hierarchy comparison on R5 and U5 puts 2,772 of the 2,788 tile pins
  within 10 ps of flat timing.  The 16 others are each tile's scan_out[2]
  and scan_in[3], which the top's scan stitching joins inside one tile, and
  which the views read up to 33.7 ps more pessimistic than flat timing.
  On U4, eight scan_out[1] pins also read up to 12.96 ps kinder than flat
  timing at FF hold; not traced.
- Sign-off of the top reads the tile's own sign-off report: without
  `build/signoff/gme_tile`, its levels check fails and its power check
  counts the tiles at 0 mW (a run of U5 in a second build folder read
  49.3 mW for 142.4 mW).
- The comparisons in equiv and rtl hold the tiles' scan_in pins at 0, since
  `[[inserted]]` takes only top ports.  The tile's own comparisons show that
  it reads scan_in only while scan_en is 1.
- `make signoff` last ran from a clean checkout at commit 373b070, and has
  not reached a verdict on gme_top from a clean checkout.  Its checks now run
  in four lanes side by side after the build; that order has not been run.
- The locked limits plan 52,000 cells for the tile and 28,000 for the top,
  twice the specification's 26,000 and 14,000.  The size check is held to the
  locked figures, and the run table records the synthesized counts against the
  specification's.
- The tile is 62.64 x 125.28 um and the top 556.4 x 187.9 um, larger than the
  specification's 57 x 114 um and 530 x 180 um, because the synthesized tile
  is about 11% above its estimate.
