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
