RTL freeze
==========

The RTL is frozen as it stands in commit 1bba5a1, the last commit that
changed ``rtl/``.  The first full pass through clock trees, routing and
sign-off at both levels (runs R4 and U1) made no RTL change.  The tile closes
setup at SS on the frozen RTL.  The top's misses are in its clock tree,
routing and views (see Top clock tree and routing), except that its setup at
SS misses by 10.5 ps on three paths from m_mf_tready to the MF queue's read
pointer, and the configuration counters behind the estimate input had 16 ps
to find after global routing.  A register stage there would relieve both, and
it needs that report as its reason if the next run still shows them.  From
now on an RTL change needs a reason from a report, a review or a failing
test, and the outlines below are held.

=========  ========================  ==============================================
Level      Die (um)                  Core (um)
=========  ========================  ==============================================
gme_tile   62.64 x 125.28            60.48 x 123.12, from (1.08, 1.08)
gme_top    556.416 x 187.920         552.096 x 183.600, from (2.160, 2.160)
=========  ========================  ==============================================

The tile's outline follows from its synthesized area, 58% utilization and an
aspect of 2 (see Tile placement), and the top's from eight tiles at a pitch
of 66.96 um with 4.32 um channels, a feeder band of 16.32 um and the SRAM
strip (``build/gme_top/2_floorplan.rpt``).  Both are larger than the plan's
57 x 114 um and 530 x 180 um, because the tile synthesizes about 11% above
its estimate.
