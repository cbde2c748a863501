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

**Status: both levels signed off from a clean checkout; two own checks
open.**  `make signoff` from a fresh clone of commit 8bd09e6 (run M2,
`runs/signoff_clean.rst`) rebuilt both levels to GDS in 3 h 44 min and
ended with SIGNOFF PASS on gme_tile (27 checks passed) and on gme_top (30
checks passed, on the tile's final views), after 281 minutes in all.  Of
the project's own checks, the top's target script missed on the tile clock
pins' spread (21.0 ps against 15 ps), and the hierarchy comparison leaves
24 (SS) and 40 (FF) scan pins over its 10 ps bound; both stand in
`signoff/pending`.  The hold stage now balances the tile pins, which took
M2's database to 14.2 ps (run U6, by hand); `make signoff` has not run with
it.  The RTL is frozen (`runs/rtl_freeze.rst`).

## Targets

Figures name the run (see `runs/index.rst`) and the commit that made them.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Clock, setup at SS with 5% OCV and 30 ps uncertainty | 1.0 GHz | tile +17.5 ps (sign-off); top +10.7 ps (sign-off, mode func) | M2 8bd09e6 |
| Hold at FF, 10 ps uncertainty | met | tile +3.8 ps (sign-off); top +3.2 ps (sign-off; TT +10.8 ps) | M2 |
| Sample input and tready budget | 650 ps | in the flow and sign-off SDC | U5 |
| Estimate input budget | 450 ps | in the SDC | U1 |
| MF and Gram output budgets | 400 ps | in the SDC | U1 |
| Tile utilization | 58% | 58.8% (final, taps counted) | R5 |
| Tile aspect, height to width | 2:1 | 2.000 (62.64 x 125.28 um) | R5 |
| Channels between tiles | at most 10 um | 4.32 um | M2 |
| Tile clock pin to any flop, skew | 350 ps, 80 ps | 273.8 ps, 56.5 ps at SS (mid arrivals, extracted); own script 252.6 ps and 73.5 ps; chain registers 16.4 ps apart | R5 |
| Top clock pin to any flop, skew, tile pins | 600 ps, 100 ps, 15 ps | 442.7 ps, skew 96.4 ps, tile pins 21.0 ps apart: missed (own script, extracted, SS); with the tile pins balanced by the hold stage, 14.2 ps (U6) | M2, U6 |
| Chain hop, west pin to east pin | at most 3 cycles | 2 cycles | own check on R5 |
| SLVT share | at most 28% | tile 0.8%, top 0.0% | R5, M2 |
| Static IR drop | 0.5% tile + 2.5% top | tile 0.12% (sign-off, TT, workload activity, R4); top 1.82% VDD (sign-off, at the SRAMs; U5 1.68% VSS) | R4, M2 |
| Tile Liberty at SS, TT and FF | written | from the routed tile, one session a corner, clock transition and input transition, no driving cell; checks with the tile's derates, as tables over clock and data transition | R5 |
| Top on tile models against flat timing | within 10 ps | missed on scan pins: 24 of 2,788 tile pins over 10 ps at SS, 40 at FF, all scan pins (the same-tile scan loop up to 33.8 ps pessimistic; scan_out[1] and [3] up to 15.6 ps kinder at FF); chain hops hold +82.9 ps at FF | M2 |
| Throughput (workload cycles over 8 REs + 36 RBs) | at most 1.01 | 1.0000 (9,504 cycles, 1,152 REs, 8 RBs) | B2 364495c |
| Cells, synthesized | tile about 26,000, top about 14,000 | tile 28,969, top 23,846 | S4, T3 |
| Coverage, lines and branches | 90% | top 100% and 99.6%, tile 100% and 100% (sign-off) | M2 |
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
clone with an empty HOME took 1,170 s (10 passed, 0 failed, commit 68bb7b8).

## Building

| Target | What it builds |
|---|---|
| `make signoff` | the tile from a clean checkout through its clock tree; the tile to GDS and its hand-off views while the top is synthesized and placed on the clock-tree views; `signoff run` on the tile while the top is built to GDS; then `signoff run` on the top and the project's own checks on the final databases, in four lanes side by side |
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

Every miss of the last runs stands in `signoff/pending` with its figure.  The
main ones:

- The tile clock pins of the clean run M2 came out 21.0 ps apart at SS
  against 15 ps: the tree stage balances them on estimated wires (within
  0.5 ps), and the last wire to each pin took 29.0 to 37.3 ps after routing,
  longest under the corner-turn SRAMs.  The hold stage now swaps the
  threshold flavour of the buffer below each pin to balance them; on M2's
  database that gave 14.2 ps (run U6, stages and checks by hand).  A clean
  `make signoff` with that stage has not run.  The top's skew (96.4 ps of
  100) is set by the latest tile pin, which the stage does not move.
- Hold at FF passes by 3.2 ps on the top (M2; U5: 0.65 ps).  The repair
  stage routes the whole top again after its repair, which moves arrivals by
  up to about 10 ps; the hold stage swaps threshold flavours only for misses
  below 0 ps, and has no move for a miss whose launching register is
  already at the slowest flavour.
- The hierarchy comparison on M2 puts 24 (SS) and 40 (FF) of the 2,788 tile
  pins over 10 ps from flat timing, all scan pins: each tile's scan_out[2]
  and scan_in[3], which the top's scan stitching joins inside one tile (the
  views up to 33.8 ps more pessimistic), and scan_out[1], scan_out[3] and
  scan_en at 10 to 15.6 ps, where at FF the views read scan_out[1] and [3]
  kinder than flat timing.  Flat hold on those outputs is at least 86 ps.
  Not traced; the views' clock-to-output tables are taken at the late
  arrival.
- Sign-off of the top reads the tile's own sign-off report: without
  `build/signoff/gme_tile`, its levels check fails and its power check
  counts the tiles at 0 mW.  `make signoff` therefore runs the tile's
  sign-off before the top's.
- The comparisons in equiv and rtl hold the tiles' scan_in pins at 0, since
  `[[inserted]]` takes only top ports.  The tile's own comparisons show that
  it reads scan_in only while scan_en is 1.
- Two builds of the same commit differ slightly in detailed routing (tile:
  165,215 um of wire in M2 against 165,213 um recorded; setup +17.5 against
  +18.7 ps), so a clean build does not repeat an incremental one exactly.
- The locked limits plan 52,000 cells for the tile and 28,000 for the top,
  twice the specification's 26,000 and 14,000.  The size check is held to the
  locked figures, and the run table records the synthesized counts against the
  specification's.
- The tile is 62.64 x 125.28 um and the top 556.4 x 187.9 um, larger than the
  specification's 57 x 114 um and 530 x 180 um, because the synthesized tile
  is about 11% above its estimate.
