Top clock tree and routing
==========================

The top's own clock tree (``flow/gme_top/cts.tcl``) has a register tree and a
tile tree from the clock pin.  The register tree's leaves serve clusters of
flops, branch at the clock gates and SRAM clocks, and are balanced by delay
cells.  The tile tree pairs the eight tile clock pins level by level with
BUFx12f buffers just below the tiles.  The tree then moves the top's flops
onto the tiles' mean flop arrival, which is the tile pin plus the tile's
insertion from its final views (246.3 ps at SS).

Trial on the placed tile's views (U0)
-------------------------------------

A first pass ran the tree, routing and finishing on copies of the placed
tile's views that carried the tile tree's insertion of its clock-tree stage.
With estimated wires it met every target, and it routed clean (10,798
violations after the first pass, none after the last).  Extracted, the tile
pins moved apart and hold failed:

==========================  ====================  ====================  =======
Figure at SS                Estimated wires       Extracted             Target
==========================  ====================  ====================  =======
top flops min, mean, max    443.9, 465.6, 484.2   425.9, 449.9, 472.6
tile pins                   217.4 to 219.3        178.5 to 220.5
all flops, tiles included   441.1 to 484.2        402.2 to 481.2        600
skew                        43.1 ps               79.0 ps               100 ps
tile pin spread             1.9 ps                42.0 ps               15 ps
hold WNS at FF              +3.9 ps               -12.3 ps              met
==========================  ====================  ====================  =======

Tiles 0 to 3 arrived about 38 ps before tiles 4 to 7.  The root net of the
tile tree drives two 134 um halves, equal in resistance, but 30.5 of its
47.2 fF are coupling, and both halves run on M4 through the crowded feeder
band.  Placement estimates see no coupling.  The tile tree's nets now route
with double width and spacing.  Repeaters every 36 um on the long branches
were tried on the final views instead: they put the tile pins at 346.6 ps and
the top's flops at up to 608.7 ps, over the 600 ps limit, and were dropped.

After repair, the incremental global router ran on one thread for over 20
minutes with the wide tile-tree wires, both at the end of each repair round
and inside repair on the routes' parasitics.  The stage now repairs on
placement parasitics and routes globally once more from scratch.

Final top on the final tile views (U1)
--------------------------------------

Run U1 (the flow as of commit b2fcaad) placed the top on the views
of the tile after its clock tree, checked that their abstract equals the
final one, and took the tree, routing and GDS on the final views.

.. image:: img/top_final_u1.png
   :width: 700

The tree, with estimated wires (``6_1_cts.rpt``)::

    corner top flops min mean max   tile pins min mean max   SRAM clocks      flops less tile pins
    ss       460.3   478.7   496.1    228.9   229.7   230.6    470.9   484.6    249.1
    ff       287.2   300.6   323.9    156.5   157.2   158.1    294.0   300.2    143.3
    ss  setup wns     8.0 ps          ff  hold  wns     3.4 ps

Global routing had no overflow (M2 16.5%, M3 11.8%, M4 16.7%, M6 10.5%,
M7 0.0%, 377,733 um).  Repair on placement parasitics left, with the
routes' parasitics, setup at SS at -41.4 ps on the flow's constraints (-16.3
ps in mode func, on the configuration counters re_count and rb_count behind
the estimate input) and hold at FF at -11.4 ps (collector data and a RE FIFO
scan input).  Detailed routing took 46.5 minutes and ended with three
Rect Only markers on M5 of one tile-tree net, where the double width meets a
via.

Extracted, the tile pins arrive at 156.0 to 174.0 ps at SS (late edge 160.2
to 174.0 ps), 18 ps apart against the trial's 42 ps and the target of 15 ps.
The wide wires also made the tile tree about 65 ps faster than the tree
stage estimated, while the top's flops stayed where the tree put them
(390.7 to 474.9 ps, mean 435.0 ps), so the top's flops now come about 24 ps
after the tiles' flops instead of with them.  The project's clock script
(``make targets-top``) reads::

    clock_insertion  474.9 ps       at most 600.0 ps   PASS  (7789 top flops and 8 x 3522 tile flops, rise at SS, extracted)
    clock_skew       140.7 ps       at most 100.0 ps   FAIL  (arrivals 334.1 to 474.9 ps)
    channels         4.32 um        at most 10.0 um    PASS
    slvt             0.0%           at most 28.0%      PASS

The fix for the next run is to estimate the tile tree's nets with the wide
rule's resistance when the tree is balanced, and to keep the double width off
M5, where it breaks the Rect Only rule.

Model against flat timing
-------------------------

``make hierarchy`` timed the final top flat, with the tile's final netlist
and SPEF under each of the eight instances, and again on the tile views::

    ss setup  paths  2788  worst gap  +33.09 ps  mean gap  +10.55 ps  over 10 ps  1475  FAIL
    ff hold   paths  2788  worst gap  +36.02 ps  mean gap  +23.06 ps  over 10 ps  2688  FAIL
    ss setup input  pins  2238  mean gap   +9.71 ps  worst  +24.90 ps  range  -24.14 to  +24.90 ps
    ff hold  input  pins  2238  mean gap  +22.47 ps  worst  +36.02 ps  range  -17.99 to  +36.02 ps
    chain hops 455 of 455 expected, worst hold 84.33 ps, 0 below 0 ps  PASS
    chain register spread at ff, widest 16.43 ps, at most 20 ps  PASS

The chain hops of R5 hold at FF with 84 ps to spare.  The model gap of R6 is
there and is not uniform, so a clock uncertainty on the tile clock pins, the
plan's fix, cannot bring every pin within 10 ps, and none was added.  The
views carry the checks as tables over the input transition, which removed the
largest gaps of the first scalar views (up to 60 ps at SS); the rest comes
from the clock side of the arcs, where the views hold the tile's insertion
as fixed values outside the top's OCV.

Scan shift
----------

``make scan-shift-top`` traced the 16 top chains (2,247 to 2,248 flops each,
the tiles' chains included) and shifted a pattern through all of them in
Icarus, in 4,592 cycles at 100 MHz: ``SCAN SHIFT PASS``.  It read the top's
database after global routing (the copy taken before detailed routing,
whose netlist detailed routing and finishing leave as it is apart from fill
and net names) and the final tile.  ``make scan-shift-tile`` on the final
tile passed its four chains of 880 and 881 flops.  The four-state run from
reset (``make fourstate``) passed in CI and in the clean-checkout run.

Sign-off
--------

``signoff run signoff/gme_top.toml`` on U1 ended in SIGNOFF FAIL after
1,801 s, with 18 checks passed.  Besides the timing, clock and drop misses
above, the deck found the tile tree's double-width wires illegal: ASAP7
forbids a width that is an even multiple of the minimum (M4.W.3, 25,390
markers), and M4.S.1 and M4.AUX.3 follow around them.  The next run takes an
odd multiple or spacing alone.  Every failing item has its row in
``signoff/pending``::

    FAIL  slack        setup/func/SS -10.5 ps (3 endpoints); hold/func/FF -45.9 ps (468 endpoints)
    FAIL  ir           drop/VDD 2.81 %, drop/VSS 2.69 % (at most 2.5)
    FAIL  clocks       slew/func/TT 64.1 ps (at most 60), 9 of 7789 pins
    FAIL  routing      rules/Rect_Only/M5: 3
    FAIL  drc          rule/M4.W.3: 25390, rule/M4.S.1: 7960, rule/M4.AUX.3: 701
    FAIL  lvs          gds/cells: gme_tile is not drawn as in its library
    PASS  bench, coverage, mutants, gatesim, crossings, placement, grid, macros, power, corners, parasitics
