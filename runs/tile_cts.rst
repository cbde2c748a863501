Tile clock tree
===============

The tile's clock-tree stage (``flow/gme_tile/cts.tcl``) builds the tree from
the clock pin at the middle of the south edge with M5 clock wires, reorders
each scan chain by clock leaf (``restitch.tcl``) so that most shift hops see no
skew, sources the constraints again with the tree built, and repairs setup and
hold at SS and FF.  Figures are with parasitics estimated from placement;
routing had not finished when this was recorded.

6_cts.rpt and 6_cts_func_ss.rpt::

    setup WNS at SS       -8.6 ps, TNS    -13.9 ps (mode func)
    hold WNS at FF         8.0 ps, TNS      0.0 ps (mode func)
    utilization          58.6% (4364.5 of 7446.3 um2)
    cells               33232
      clock buffers       465
      hold buffers       1791
    clock insertion   min  223.7  mean  244.7  max  260.7 ps over 3522 flops
    clock skew          37.0 ps
    chain registers      7.2 ps apart

An earlier run of the same stage, before the scan chains were reordered by
clock leaf, needed 4,026 hold buffers and reached 60.8% utilization; the
reordering brought that to 1,791 and 58.6%.

==============================  ===========  ==========
Figure                          Before       After
==============================  ===========  ==========
hold buffers                    4,026        1,791
utilization                     60.8%        58.6%
setup WNS at SS                 -5.7 ps      -8.6 ps
hold WNS at FF                  7.2 ps       8.0 ps
==============================  ===========  ==========

The insertion (at most 260.7 ps against 350) and skew (37.0 ps against 80)
meet the tile's targets and the aim of 300 and 60 ps, and the chain_in and
chain_out registers are 7.2 ps apart against 20.  The small setup miss is
left to the routing stage's repair.  Not yet run: routing, extraction, and
the figures with extracted parasitics.
