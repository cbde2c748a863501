Tile bench at 6 and 7 lanes
===========================

The tile's RTL takes a lane count of 6, 7 or 8, and below 8 lanes it builds
the split job control, operand select and adder tree (Tile interface,
section Sizing parameter).  Every bench of the project ran the tile at its
default of 8, where the split modules are switched off, so no test reached
them.  A one-line change to the split job control, which takes bits 2 to 1
of the product index where bits 2 to 0 decide whether an MF step completes a
layer, passed every test in CI.

``tb/gme_tile_lanes_tb.sv`` is a bench of the tile at 6 and 7 lanes, written
from the Tile interface, with the six runs of the tile testbench.  Its model
takes each step's products in layer-major order, LANES a step for MF and in
two halves for a Gram entry, reads the register file as it stands at the
step's read edge, and expects an output's sum on chain_out after the fifth
edge from the read of the step that completes it.  The tile testbench itself is locked and
keeps its lane count of 8.  ``make tile-bench-lanes`` runs the new bench at 6
and at 7 lanes, and ``make tile-bench-lanes-bad`` must see it fail at 6
lanes with the change above applied
(``tests/cases/own/tile_lanes_bad.patch``).  Both are the CI step
ci-tile-lanes.  No RTL, constraint or flow file changed.

Run B8
------

``make tile-bench-lanes`` at commit 3ef7a7d, seed 1::

    pass test=mf lanes=6 edges=4523 jobs=400 ... sums=3200 dropped_sums=0 tokens=3621 resets=0 failures=0
    pass test=gram lanes=6 edges=6603 jobs=90 ... sums=3240 dropped_sums=0 tokens=5230 resets=0 failures=0
    pass test=mixed lanes=6 edges=12431 jobs=300 ... sums=6320 dropped_sums=0 tokens=9957 resets=0 failures=0
    pass test=regfile lanes=6 edges=22395 jobs=512 ... sums=11264 dropped_sums=0 tokens=17932 resets=0 failures=0
    pass test=reset lanes=6 edges=8123 jobs=126 ignored_slots=77 writes=685 dropped_writes=65 sums=1942 dropped_sums=45 ...
    pass test=extremes lanes=6 edges=7597 jobs=180 ... sums=3792 dropped_sums=0 tokens=6034 resets=0 failures=0
    pass test=mf lanes=7 edges=4123 jobs=400 ... sums=3200 dropped_sums=0 tokens=3287 resets=0 failures=0
    ...
    pass test=extremes lanes=7 edges=7950 jobs=180 ... sums=3988 dropped_sums=0 tokens=6332 resets=0 failures=0

All twelve runs pass, in about 23 s with both builds.  ``make
tile-bench-lanes-bad`` fails five of the six runs at 6 lanes; only gram
passes, since the change touches MF steps alone.  The mf run::

    BENCH mf: 6 lanes, period 1000 ps, seed 1
    BENCH FAIL mf: edge 50: chain_out valid 0 tag 0x884c I 3113702 Q -6836646, expected valid 0 tag 0x884c I 3079521 Q -6812830
    BENCH FAIL mf: edge 52: chain_out valid 0 tag 0x833d I -2502161 Q 1559725, expected valid 0 tag 0x833d I -2467980 Q 1535909
    BENCH FAIL mf: edge 54: chain_out valid 1 tag 0x5748 I 1708503 Q -5344620, expected valid 1 tag 0x5748 I 1738175 Q -5338848
    BENCH FAIL mf: edge 56: chain_out valid 1 tag 0xdee6 I -7964808 Q -5861989, expected valid 1 tag 0xdee6 I -7994480 Q -5867761

The first job was sampled at edge 40.  Steps 3 and 7 (products 18 to 23 and
42 to 47) complete layers 2 and 5, and the change leaves them unmarked, so
the sums at edges 50 and 54 lack those layers and the sums at edges 52 and
56 (layers 3 and 6) carry them.

Probe of the split modules
--------------------------

``tb/tile_lanes_probe.py`` (run from the project's root with FLOW_HOME set;
it builds in ``build/tile_lanes/probe``) applies sixteen one-line changes,
one at a time, to copies of the three split modules and runs the new bench at
6 and 7 lanes.
Eleven are caught at both lane counts, among them the change above (mf,
mixed, regfile, reset and extremes fail at 6 and at 7 lanes).  The five
below are caught at neither.  By reading the RTL, each of them changes no
output of the tile; none of this was proved by a tool.

=====================================================  ==============================================
Change                                                 Why no output shows it
=====================================================  ==============================================
next_row_b_valid takes ``>=`` for ``>``                Row b is then also read in a step that ends
                                                       exactly at the layer boundary, where no lane
                                                       takes it.
MF end at ``next_product > 64`` for ``>= 64``          The product index runs in steps of 6 or 7 and
                                                       is never exactly 64.
lane active for ``next_product + lane <= 64``          The extra lane of the last step selects row b,
                                                       which is not read there, so its operand A and
                                                       its product are zero.
lane_row_b set in Gram steps too                       The product index stays 0 through a Gram job,
                                                       so no lane's offset reaches 8.
sample register also loaded at a Gram start            Every MF job loads its own sample at its start,
                                                       and the last step of a job has taken its
                                                       operands by the edge that loads the next job's.
=====================================================  ==============================================

The probe is sixteen changes chosen by hand, not a drawn sample, and no line
or branch coverage of the split modules was measured.

What was not run
----------------

The full sign-off was not run again, since the RTL, constraints and flow are
those of commit c07f2ea (run J6).  The tile testbench and its make file are
unchanged.  ``signoff run signoff/gme_tile.toml --only
lock,design,bench,coverage,mutants`` at 3ef7a7d passed every check, with 119
of 119 lines and 31 of 31 branches covered and 30 of 30 and 20 of 20 mutants
caught, as in J6.  None of its 50 mutants lies in a split module.  ``make ci`` from a clean clone of 3ef7a7d with an
empty HOME gave 11 passed, 0 failed in 18 min 58 s.
