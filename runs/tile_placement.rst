Tile placement
==============

The tile was taken from the S4 netlist (see Tile synthesis and the lane
count) through floorplan, power grid, scan swap, timing-driven global
placement, chain stitching, repair and legalization (``make tile-place``).
Slack is at SS after detailed placement, with placement parasitics and an
ideal clock.

Outline
-------

The synthesized area of 3,701.5 um2, the scan swap (+256.8 um2) and an
assumed 10% for repair, clock tree and hold buffers give 4,354 um2 of final
cells, so 58% utilization needs 7,507 um2 of core.  At twice as tall as
wide, rounded to the row and track grid, the die is 62.64 x 125.28 um and the
core 60.48 x 123.12 um.  The specification's 57 x 114 um assumed a smaller
tile, and the top's die grows with it.

Scan enable
-----------

The first runs lost their slack on scan_en, which has 3,566 loads in the
tile.  repair_design built it as a string of buffers.

===  ================================================  =========  ============
Run  Change                                            WNS ps     TNS ps
===  ================================================  =========  ============
P1   scan_en left to repair_design                     -59.5      --
P2   set_max_fanout 16                                 -690.8     -1,137,852
P4   own tree after placement (placer had kept its     -1,738     --
     own chain)
P5   placer repairs virtual, tree by location          -8.4       -26.0
     (32, 16, 16 loads a buffer)
P6   as P5, repair_timing -setup_margin 20             +17.9      0
===  ================================================  =========  ============

P1 showed scan_en through ten chained BUFx24 with an arrival of 979 ps.  P2
made it worse (a 40-deep chain), so fanout limits were dropped.  The cause was
that global placement keeps the buffers that its own timing-driven repair
adds.  P5 makes those repairs virtual and builds the scan enable tree by
location after placement, which gave scan_en 81 ps of slack.  P6 is the
result.

P6 figures (5_place.rpt)::

    setup WNS at SS      17.9 ps
    setup TNS at SS       0.0 ps
    hold WNS at FF      -23.1 ps (repaired after the clock tree)
    utilization          54.9% (4140.5 of 7446.3 um2)
    cells               30965
      LVT               13366 (43.2%)
      RVT               17536 (56.6%)
      SLVT                 63 (0.2%)
    scan chains       880, 881, 880, 881
    chain_out clock-to-output at FF, fastest bit 48.1 ps

The worst paths all run from a lane product register to the tree's first pair
register, through the conjugate combine and the first pair add (22 stages,
arrival 924 ps against 942 ps required).  The hold miss is on chain_in by
design, since its minimum input delay of -21 ps (48.1 ps clock-to-output
less 20, 15 and 34 ps of register, pin and OCV skew) puts the chain's hold
repair inside the tile, to be done after the clock tree.

.. image:: img/tile_place_p6.png
   :width: 240

Power grid
----------

On the placed tile, with the platform's M5 strap pitch of 5.4 um, the
estimated drop was 0.97% of the supply, against the tile's 0.5%.  Pitches of
2.7, 2.16 and 1.8 um gave 0.56%, 0.64% and 0.44%; 1.8 um was kept (VSS
0.37%).  These figures are estimates at TT with 39.6 mW from default activity,
before the clock tree, not the workload's.

Checks
------

``make tile-check-floorplan`` passed 13 of 13 targets, and the bad settings
case failed as it must.  Early sign-off of 5_place.odb passed lock,
placement, constrained, exceptions and sdc.  Not run here: clock tree, hold
repair, routing, extraction, sign-off timing and IR drop at the workload's
activity.
