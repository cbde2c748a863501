Runs
====

One row a run that decided something.  Slack is at SS for setup and at FF for
hold, in ps.  Area is the standard-cell area in um2.  A dash is a figure the
stage does not give.

===  ========  ====================  ======  ========  =====  ========  ===  =====  ======  =======  ==============
Run  Level     Stage reached         WNS     TNS       Hold   Overflow  DRC  Area   Cells   Commit   Record
===  ========  ====================  ======  ========  =====  ========  ===  =====  ======  =======  ==============
S1   gme_tile  synthesis             +78.3   0         --     --        --   3,781  29,656  earlier  tile_synthesis
S4   gme_tile  synthesis             +59.6   0         --     --        --   3,702  28,969  8a6524f  tile_synthesis
P1   gme_tile  placement             -59.5   --        --     --        --   --     --      earlier  tile_placement
P2   gme_tile  placement             -690.8  -1137852  --     --        --   --     --      earlier  tile_placement
P5   gme_tile  placement             -8.4    -26.0     --     --        --   --     --      earlier  tile_placement
P6   gme_tile  placement             +17.9   0         -23.1  --        --   4,087  30,965  7306db6  tile_placement
T1   gme_top   placement             +2.4    0         --     --        --   --     25,826  earlier  top_placement
T2   gme_top   placement             -477.5  -139893   --     --        --   --     24,538  earlier  top_placement
T3   gme_top   placement             +4.6    0         --     --        --   4,229  24,677  9b13b53  top_placement
B1   gme_top   bench (sign-off)      --      --        --     --        --   --     --      1bba5a1  bench_signoff
B2   gme_top   mutants               --      --        --     --        --   --     --      364495c  mutants
K1   gme_tile  clock tree            -8.6    -13.9     +8.0   --        --   4,365  33,232  470f91e  tile_cts
C1   gme_tile  placement (CI)        --      --        --     --        --   --     --      64bef9c  ci_checks
K2   gme_tile  clock tree            +14.1   0         +7.8   --        --   --     --      373b070  tile_route
R4   gme_tile  final (GDS)           +4.4    0         +3.3   0         0    4,335  31,970  373b070  tile_route
R5   gme_tile  final (GDS)           +18.7   0         +3.5   0         0    4,335  31,976  405247a  tile_route
U0   gme_top   final (trial views)   +9.3    0         -12.3  0         0    --     --      53581cf  top_route
U1   gme_top   final (GDS)           -10.5   -12.6     -45.9  0         3    --     --      b2fcaad  top_route
U2   gme_top   detailed route        -5.1    -10.2     -9.0   0         0    --     --      0f89c09  top_route
U3   gme_top   final (GDS)           -3.9    -8.6      -30.3  0         0    4,791  29,232  03e8ba2  top_route
U4   gme_top   final (GDS)           -1.5    -1.5      +4.2   0         0    4,896  30,197  a93af80  top_route
U5   gme_top   signed off (GDS)      +13.1   0         +0.7   0         0    4,899  30,205  d6299e7  top_route
M1   both      make signoff (clean)  --      --        --     --        --   --     --      373b070  signoff_clean
M2   both      make signoff (clean)  +10.7   0         +3.2   0         0    4,905  30,297  8bd09e6  signoff_clean
U6   gme_top   tile pins balanced    +10.7   0         +3.2   0         0    4,905  30,297  ef5a43a  top_route
Q1   gme_top   scan stitching        --      --        --     --        --   --     --      934ecd5  closure
Q2   gme_top   hierarchy (M2 views)  --      --        --     --        --   --     --      a8ff364  closure
Q3   gme_top   targets at FF (U6)    --      --        --     --        --   --     --      9f9f1f2  closure
Q4   gme_top   hold stage (M2)       +10.7   --        +5.1   --        --   --     --      a79b783  closure
E1   gme_top   incremental repair    --      --        --     --        --   --     --      a282d51  closure
N1   gme_top   detailed route        --      --        --     0         0    --     --      5d44644  closure
N2   gme_top   detailed route        --      --        --     0         0    --     --      d00d2f3  closure
M3   both      make signoff (clean)  -2.2    --        +5.2   0         --   --     --      54de250  closure
U7   gme_top   hold stage (M3)       +9.3    --        +5.2   0         --   --     --      ca94bed  closure
M4   both      make signoff (clean)  +12.0   0         +5.5   0         0    4,912  30,362  1e2e091  closure
V1   gme_top   ECO trial route       -20.4   --        +4.5   --        0    --     --      367fe04  eco
V2   gme_top   ECO trial route       --      --        --     --        0    --     --      367fe04  eco
V3   gme_top   ECO trial route       --      --        --     --        0    --     --      367fe04  eco
V4   gme_top   ECO trial route       --      --        --     --        0    --     --      367fe04  eco
X1   gme_top   ECO, signed off       +9.0    0         +5.1   0         0    4,943  30,589  25760e2  eco
X2   gme_top   ECO route, stopped    --      --        --     --        --   --     --      25760e2  eco
X3   gme_top   ECO route by hand     --      --        --     --        0    --     --      16f2ee9  eco
V5   gme_top   1.0 route, stopped    --      --        --     --        --   --     --      6ff4fe3  eco
M5   both      make signoff (clean)  +8.75   0         +5.16  0         0    4,939  30,541  f287bf4  eco
B3   gme_top   bench (1.1 reset)     --      --        --     --        --   --     --      41d581d  release_1_2
B4   gme_top   bench, mutants        --      --        --     --        --   --     --      72f7871  release_1_2
D1   both      final (working)       +5.5    0         +5.0   0         0    --     --      bffbbe0  release_1_2
M6   both      make signoff (clean)  +11.2   0         +5.11  0         0    4,987  30,738  9c0f93e  release_1_2
E2   gme_top   repair trial (G3)     +11.8   0         +6.9   --        0    --     --      fb82dd2  release_1_2
B5   gme_top   bench, mutants        --      --        --     --        --   --     --      884173f  release_1_2
M7   both      make signoff (M6)     +11.2   0         +5.11  0         0    4,987  30,738  9ed98e1  release_1_2
L1   both      make signoff (1.1)    +8.98   0         +5.15  0         0    4,943  30,589  f287bf4  release_1_2
J1   gme_top   targets (1.3 rule)    --      --        --     --        --   --     --      7bcd46d  top_skew_rule
W1   both      power breakdown (M6)  --      --        --     --        --   --     --      b1e7c78  release_1_3
K21  gme_tile  cts trial (tree)      +16.9   0         +8.8   --        --   --     --      b88a8a0  release_1_3
A1   gme_tile  final, power          --      --        --     --        --   --     --      4cf1253  release_1_3
A2   gme_tile  final, power          +26.5   0         +5.7   --        --   --     --      0d0808a  release_1_3
A3   gme_top   final (trial)         +2.0    0         -9.6   --        --   --     --      fcb8a75  release_1_3
Y1   gme_top   final (GDS)           +17.4   0         +5.08  0         0    --     --      699d7d6  sram_clock_gate
A4   gme_top   final (trial)         +5.2    0         +7.3   --        0    --     --      766f451  resync_repair
Z1   both      global route (stop)   -47.6   -1185.9   -5.7   --        --   --     --      f9cbfb5  resync_repair
Z2   both      clock tree (stop)     -22.3   -174.7    +3.6   --        --   --     --      ec0c2b9  resync_repair
Z3   both      make signoff (clean)  +5.10   0         +5.31  0         0    6,103  --      4aa8ba3  resync_repair
A5   gme_top   targets (Z3, swaps)   --      --        --     --        --   --     --      5789206  resync_repair
A6   gme_top   final (Z3 leaf trim)  +5.32   0         +5.31  --        --   --     --      1f856d1  resync_repair
Z4   both      top tree (stop)       --      --        --     --        --   --     --      1f856d1  resync_repair
Z5   gme_top   top tree (stop)       --      --        --     --        --   --     --      3a3be15  resync_repair
Z6   both      make signoff          +5.78   0         +6.42  0         0    6,098  --      e9aaa56  resync_repair
B6   gme_top   bench, probes         --      --        --     --        --   --     --      cd7eb63  resync_give_up
J2   both      make signoff (fail)   +9.54   0         +5.13  0         0    6,112  --      019a812  resync_give_up
A7   gme_top   final (J2 hold)       +5.9    0         +5.2   --        --   --     --      35efd5b  resync_give_up
J3   both      make signoff          +6.03   0         +5.20  0         0    6,112  --      35efd5b  resync_give_up
B7   gme_top   bench, stimuli alone  --      --        --     --        --   --     --      461e1c8  resync_late_slot
J4   gme_top   detailed route        +10.7   0         --     --        --   --     --      eaf9c26  resync_late_slot
J5   gme_top   clock tree            +8.8    0         -26.6  --        --   --     32,632  4c9d354  resync_late_slot
J6   both      make signoff          +4.52   0         +12.8  0         0    6,132  --      c07f2ea  resync_late_slot
B8   gme_tile  bench, 6 and 7 lanes  --      --        --     --        --   --     --      3ef7a7d  tile_lanes
===  ========  ====================  ======  ========  =====  ========  ===  =====  ======  =======  ==============

The tile's placed cells include its 1,370 taps and end caps, and the top's
exclude its 5,856 taps.  M2's figures are the top's (the tile's: +17.5 ps, +3.8 ps,
4,335 um2); U6 is M2's top with the hold stage's tile pin balance, run by
hand on a copy of its build.  M3's and U7's figures are the top's, from the
flow's extracted timing after the hold stage (M3's tile as M2's); N1's and
N2's DRC column is the router's violation count.  M4 is the closing run;
its figures are the top's sign-off (the tile's: +18.7 ps, +3.55 ps, 4,335 um2).  V1 to V4 are trial routes on a copy of M4's top (V1's figures from the flow's extraction); X1 is the release 1.1 ECO on a copy of M4's top, with its sign-off figures.  X2 is the closing run's first ECO route (stopped on DRT-1231, its same-session retry ended at 1,216 router violations), X3 a retry by hand that left the 390 new nets unrouted, M5 is the closing run of release 1.1 (release 1.0 rebuilt from a fresh clone, the ECO made on it and make signoff, its figures the patched top's sign-off; the tile's: +17.5 ps, +3.78 ps), and V5 one pass of detailed routing on the closing run's rebuilt release 1.0 top with nothing changed, which stopped on DRT-1231 at the same pin.  B3 is release 1.2's bench on release 1.1's reset block (failing) and B4 on release 1.2's; D1 is a working build of release 1.2 (the top's figures from the flow's extraction after the hold stage; the tile's +17.5 ps and +20.9 ps at SS).  E2 is the repair trial of the design review's G3 on a copy of M6's routed top, with the flow's extracted timing of its route; it failed its arrival figure (largest move 4.1 ps, 2.55 ps on register paths, against 2 ps).  B5 is the bench with the sample count of ERRORS driven to 0xFFFF.  M7 is make signoff of the release commit in M6's build folder, on M6's layout, with M6's figures.  L1 is release 1.1 rebuilt from its commit in a clone of its own (its figures the patched top's sign-off); its first make signoff stopped at eco-frozen-check, and it passed after make eco-frozen-table.  J1 is the targets script with release 1.3's top skew rule on release 1.2's final databases (M7's build).  W1 is the power breakdown of M6's databases at the workload, each tile copy with its own activity (tile copy 0 11.647 mW, eight copies 93.325 mW, the top's own cells and SRAMs 31.602 mW); K21 the chosen tile clock tree trial on a copy of M6's placed tile (placement estimates); A1 and A2 routed tiles of release 1.3 (flow's extracted timing, power by sign-off's power check alone: 10.821 and 9.842 mW); Y1 is the top with the SRAM clock gates on release 1.2's tile (its figures from sign-off's timing checks, power 127.17 mW); A3 a trial top on A2's tile (flow's extraction after the hold stage), not closed.  M6 is the closing run of release 1.2; its figures are the top's sign-off (the tile's: +18.7 ps, +3.55 ps, 4,335 um2).  The hold figure of P6 is the chain_in miss that
the clock-tree stage repairs by design.  U2's figures are from the flow's
constraints on its extracted routes.  U3's router ended clean, but its final
database lost the router's patches, which sign-off's routing and DRC checks
count (see its record).  B6 is the bench on the give-up's probe stimuli
(87 of 87 passed).  J2 and J3 give the top's sign-off figures; J2 missed the
top's skew floor, and A7 is the new hold stage and final stage on a copy of
J2's folder, with the flow's figures after the hold stage.  B7 is the bench on each
new resynchronization stimulus alone, on the RTL before and after the
change.  J4 and J5 were stopped when the RTL changed (figures of their
trees); J6 gives the top's sign-off figures.  B8 is the tile bench at 6 and
7 lanes, its check on a changed line of the split job control, and a probe of
sixteen such changes.

.. toctree::
   :maxdepth: 1

   tile_synthesis
   tile_placement
   top_placement
   bench_signoff
   mutants
   ci_checks
   tile_cts
   tile_route
   top_route
   signoff_clean
   rtl_freeze
   closure
   eco
   release_1_2
   top_skew_rule
   release_1_3
   sram_clock_gate
   resync_repair
   resync_give_up
   resync_late_slot
   tile_lanes
