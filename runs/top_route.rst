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

Clock nets, grid and repair on the extracted routes (U2, U3)
------------------------------------------------------------

U1's extracted clock came apart for a reason that the estimate could not
see.  The nets that the tree script makes with insert_buffer are signal nets,
so neither the clock's wire RC (``set_wire_rc -clock``) nor the clock's
routing layers applied to them.  A session on U1's tree gave the same tile
pin arrival (229.2 ps at SS) with the clock RC of M5, of M6 and of a ten
times larger value, and 730 ps with a larger signal RC.  The router then put
the two 139 um halves of the trunk's root net on different layers (one on
M4, the other on M6), and so on down the trunk, which moved the trunk's taps
by -38 to +30 ps against the estimate once extracted, and the top's flops by
84 ps where the estimate had 36 ps.

The tree script now marks the trunk's and the tile tree's nets as clock
nets, which routes them on M5 to M7 (every horizontal run on M6) and
estimates them with M6's RC.  They take double spacing at the minimum width,
in place of U1's double width, which the deck forbids.  The leaf nets stay
signal nets.  A trial that also moved the leaves to the clock layers (U2,
commit 0f89c09, on R4's views) routed clean, but detailed routing spent 30
iterations and 68 minutes at four threads on M3 violations at the leaves'
pin via stacks.  U2's trunk, extracted against its estimate::

    figure at SS (ps)               U1              U2
    trunk and tap buffers           -38.0 to +30.2  -30.6 to -13.3
    clock leaves                    -38.7 to +32.8  -33.3 to -15.3
    tile pins, extracted            178.8 to 192.0  177.7 to 182.8
    tile pins apart                 13.2            5.1

The grid also changed (commit 8d3b23d): the top's M7 straps are at 5.4 um a
net instead of 10.8 um, and the SRAMs' M5 straps are 0.216 um wide instead of
0.12 um.  On U1's database with only the grid rebuilt, sign-off read a drop
of 1.81% on VDD and 1.68% on VSS, from 2.81% and 2.69%.  The worst point
outside the SRAMs had been a row end beside an SRAM, 10 um from the nearest
M7 strap of its net.

Run U3 (commit fcd0e12 with the repair stage as committed after it) took the
top through the flow on tile R5's views, written in the way described in the
integration notes.  The tree, estimated::

    corner top flops min mean max   tile pins min mean max   SRAM clocks      flops less tile pins
    ss       411.8   437.3   454.1    187.5   188.6   189.4    428.9   440.2    248.8
    ff       240.5   258.9   279.8    115.3   116.5   117.4    251.2   257.6    142.4

Global routing had no overflow (M2 16.5%, M4 16.5%, M6 11.7%), and left
setup at -15.0 ps and hold at -12.6 ps on the flow's constraints.  Detailed
routing ended clean after 15 iterations in 37.9 minutes at six threads
(322,871 um, 339,850 vias).

The repair stage (``flow/gme_top/eco.tcl``, commit 03e8ba2) extracted the
routed top and timed it on the flow's constraints::

    routed, extracted
    ss  setup wns    -4.4 ps  tns      -11.3 ps
    ff  hold  wns   -27.8 ps  tns     -379.8 ps

It resized one cell for setup and inserted 281 hold buffers on 248
endpoints.  Its first two versions failed, and the stage now routes the
whole top again from fresh guides:

- Global routing started incrementally on the routed top, with detailed
  routing of the changed nets alone (U2), left hundreds of nets whose pins
  lay outside their guides, and open connections.
- Setup repair on extracted parasitics crashed in its buffering moves
  (getPinGridPositions), with and without a global route in the session, so
  it only sizes and swaps cells.
- A global route over the routed top took the existing wires for
  blockages, and hold repair stopped on GRT-0232.  The wires now go before
  it.
- Nets named after their buffers lost their parasitics when the SPEF was
  read back (the reader takes ``name:pin`` for an instance pin), so the
  stage renames them first, as finishing does.

Detailed routing after the repair ended clean in 45.7 minutes at six threads
(322,915 um, 342,328 vias).  Extracted again, the hold repair had mostly
been undone::

    after repair, extracted
    ss  setup wns    -3.9 ps  tns       -8.6 ps
    ff  hold  wns   -28.3 ps  tns     -237.5 ps

Routing everything again also reroutes the clock, whose new wires move the
registers' arrivals that the hold buffers were sized against.  The next
version of the stage keeps the clock nets' wires and reroutes the signal
nets alone.

``make targets-top`` on the final top::

    channels         4.32 um        at most 10.0 um    PASS  (8 tiles in 1 row, channels 4.32 to 4.32 um)
    slvt             0.0%           at most 28.0%      PASS  (0 of 29232 standard cells of this level, fill, tap and decap cells left out)
    clock_insertion  446.3 ps       at most 600.0 ps   PASS  (7789 top flops and 8 x 3522 tile flops, rise at SS, extracted)
    clock_skew       109.9 ps       at most 100.0 ps   FAIL  (arrivals 336.4 to 446.3 ps)

U1 read 474.9 ps and 140.7 ps.  The tile's own flops span 179.2 to
252.6 ps from its pin, so the tile pins arrive at about 157 ps, some 31 ps
earlier than the tree stage estimated (188.6 ps), while the top's flops
reach 446.3 ps.  The likely reason is that the tile tree, now on M6 at the
clock's RC, runs faster than its estimate by more than the register tree,
whose leaves are still estimated as signal nets.  This was not measured net
by net on U3.  Measured net by net afterwards, it is not so (next section).

.. image:: img/top_final_u3.png
   :width: 700

``signoff run signoff/gme_top.toml --record`` on U3 ended in SIGNOFF FAIL
after 1,356 s of its longest check, with 18 checks passed and the figures
recorded in ``runs/signoff.csv``.  Against U1:

==========================  =============================  ==================================
Item                        U1                             U3
==========================  =============================  ==================================
setup at SS, mode func      -10.5 ps on 3 endpoints        -3.9 ps on 4 endpoints
hold at FF                  -45.9 ps on 468 endpoints      -30.3 ps on 30 endpoints
static drop VDD, VSS        2.81%, 2.69%                   1.81%, 1.68% (pass)
clock slew at TT            64.1 ps on 9 pins              83.8 ps on 36 pins
data slew at SS             5 pins over                    pass
equiv, rtl, structure       fail                           pass
lvs                         tile cell differs              7 M2 shapes missing from the GDS
routing rules               3 Rect Only                    Min_Area and Corner_Spacing, lost patches
drc (judged rules)          M4.W.3 25,390 and others       V1.M2.EN.2 20,975 and others
==========================  =============================  ==================================

The routing and DRC markers come from the repair stage, which extracted its
routes before it wrote its database, and extraction drops the router's
patches.  The detailed routing before the repair had ended clean.  The stage
now writes its database first; that change has not been run.  The clock
slew at TT sits on one RE FIFO leaf and was not looked into further.  The
seven M2 shapes missing from the GDS lie near the west edge and were not
traced.  Each failing item has its row in ``signoff/pending``.

``make hierarchy`` on R5 and U3, with the views as the flow now writes
them::

    ss setup  paths  2788  worst gap  -34.86 ps  mean gap   +1.78 ps  over 10 ps    16  FAIL
    ff hold   paths  2788  worst gap  -19.00 ps  mean gap   +1.00 ps  over 10 ps    16  FAIL
    chain hops 455 of 455 expected, worst hold 80.13 ps, 0 below 0 ps  PASS
    chain register spread at ff, widest 15.88 ps, at most 20 ps  PASS

The kindest gap is +8.39 ps (SS) and +5.52 ps (FF).  The 16 pins over
10 ps are each tile's scan_out[2] and scan_in[3], which the top's scan
stitching joins inside one tile.  Flat timing gives that loop the credit of
the tile's own clock path, which a Liberty view cannot, so the views read it
up to 34.9 ps more pessimistic.  ``make scan-shift-top`` traced 16 chains of
2,247 and 2,248 flops (7,789 of 7,789 top scan flops with the tiles'
chains) and shifted a pattern through all of them in Icarus in 4,592 cycles
at 100 MHz: ``SCAN SHIFT PASS``.

Clock alignment, slews and the repair stage (U4, U5)
----------------------------------------------------

U3's own skew of 109.9 ps was read above as the tile pins arriving 31 ps
earlier than the tree stage estimated.  Measured net by net on U3's
extracted routes, at SS and on the flow's constraints, that is not so: the
tile pins came 179.4 to 185.0 ps against an estimate of 187.5 to 189.4 ps,
and the top's flops 12 ps earlier than estimated on average (425.5 ps
against 437.6 ps), most of it in the first stages, where the estimate put
12.5 fF on core_clk's own net against 6.8 fF extracted.  The two figures
that did not agree were these:

- The tree stage aligned the top's flops to the tiles' with the tile's mean
  insertion from the tile's own report, 246.7 ps.  That report times the
  tile on its constraints, which drive core_clk with a cell, while the views
  that the top is timed with leave the driving cell out.  From an undriven
  pin at 75 ps of transition, about what the top's tile tree gives the pins
  (65.8 to 85.3 ps at SS on U3), the mean is 230.8 ps
  (``build/gme_tile/6_final_clock_pin.rpt``, ``flow/gme_tile/clock_pin.tcl``).
  The top's flops were therefore clocked about 16 ps late against the tiles'.
- The project's clock script times with no OCV and from an ideal edge at
  core_clk, and takes the latest late arrival less the earliest early one.
  Even without OCV, OpenSTA's early and late arrivals at one flop differ:
  by about 27 ps at the top's flops, behind a dozen clock stages or more,
  and by about 4 ps at the tile pins, behind 4.  So the script's figures sit below
  the flow's, and its skew includes that split.

The top's tree now takes the tile's insertion from the undriven pin
(``TOP_TILE_INSERTION``).  The RE FIFO leaf whose farthest pins reached
83.8 ps of clock slew at TT spread over 15.6 x 22.1 um; leaves now keep
their registers within 18 um in x and y (695 leaves, from 523).

Run U4 (commit a93af80) took the top from the same placement through the
tree, routing and the repair stage.  The tree, estimated::

    corner top flops min mean max   tile pins min mean max   SRAM clocks      flops less tile pins
    ss       397.3   419.9   442.3    188.9   190.0   190.8    414.9   426.8    229.9
    ff       229.6   247.0   271.8    116.1   117.4   118.2    240.9   248.1    129.7

Global routing had no overflow (M2 16.7%, M4 16.4%, M6 11.6%) and left
setup at -9.4 ps and hold at -9.8 ps; detailed routing ended clean in 37.3
minutes at six threads (323,214 um, 345,127 vias).

The repair stage had timed its hold repair on the wrong parasitics.  Once
the wires go and the global route runs, the nets no longer time on their
extracted parasitics: on U3, repair started from setup at -1.1 ps and hold
at -23.2 ps where the extracted routes gave -4.4 ps and -27.8 ps, and the
port path scan_in[5] to a feed-stage scan input, the worst, was not seen at
all.  The stage now reads the extracted parasitics again after its global
route, and repairs hold to 10 ps.  A version that kept the clock network's
wires (1,327 nets) and routed only the signal nets again, tried on U3's
routed database, stopped detailed routing on a connectivity error
(DRT-0206) after 121,628 violations in its first pass, so the clock is
routed again with the rest.  On U4::

    routed, extracted
    ss  setup wns   -12.7 ps  tns      -38.0 ps
    ff  hold  wns   -35.2 ps  tns      -78.8 ps
    cells added or resized 602          (6 resized for setup, 596 hold buffers)
    router violations 0                 (42.7 minutes at six threads)
    after repair, extracted
    ss  setup wns    -1.5 ps  tns       -1.5 ps
    ss  hold  wns    20.1 ps  tns        0.0 ps
    ff  setup wns   174.0 ps  tns        0.0 ps
    ff  hold  wns     4.2 ps  tns        0.0 ps

``make targets-top`` on U4's final database::

    clock_insertion  420.5 ps       at most 600.0 ps   PASS  (7789 top flops and 8 x 3522 tile flops, rise at SS, extracted)
    clock_skew       84.4 ps        at most 100.0 ps   PASS  (arrivals 336.0 to 420.5 ps)
    tile_pins        10.9 ps        at most 15.0 ps    PASS  (8 tile clock pins at 156.9 to 167.8 ps)

The tile pins' spread is a new item of the script (limit 15 ps, from the
specification's clock targets); a hand-made top whose fourth tile sits three
buffers later fails it in CI (``make targets-top-bad``: 76.6 ps).  On U4's
routed database before the repair stage, the pins were 14.9 ps apart, 10 ps
of it inside one pair: the lowest tile-tree buffers drove two pins half a
tile pitch away each, and the two wires routed differently.

.. image:: img/top_final_u4.png
   :width: 700

``signoff run signoff/gme_top.toml`` on U4 (not recorded) ended in SIGNOFF
FAIL with 23 checks passed, after 2,188 s of its longest check (drc).
Hold, clock slew, routing, the judged DRC rules and lvs now pass, the GDS's
wires included: no shape of U4's database is missing from its GDS.  The
cause of U3's seven missing M2 shapes was not traced.  What failed::

    FAIL  slack        setup/func/SS: -1.5 ps, sample_skid/read_select to context_queue/entries[1].gate/icg/ENA; 1 of 18318 endpoints
    FAIL  electrical   slew/func/SS: 12 pins over; worst place4569/A 335.3 ps (at most 320), gram_buffer/sram_write_data[35] D 333.9 ps
    FAIL  routing, drc, lvs, clocks: their pending rows from U3, under which nothing fails any more

The repair stage now repairs slews on the extracted routes before setup
and hold (``repair_design -slew_margin 10``, tried on U4's final database:
4 nets, 6 buffers and 2 resized cells, no slew left) and repairs setup to
10 ps, since the enable above, repaired to +7.5 ps, came out of the new
routes at -1.5 ps.  The tile tree gets one buffer of its own below each
tile pin.

Run U5 (commit f79a77a, with the hold stage of commit d6299e7) took the top
from the same placement again.  Its stages ran the flow's scripts with the
environment that ``flow/gme_top/top.mk`` gives them, but by hand in a second
build folder that held a copy of the tile's build, so that U4's checks could
go on in the first; the GDS was streamed by the make file's recipe in the
same way.  The tree, estimated::

    corner top flops min mean max   tile pins min mean max   SRAM clocks      flops less tile pins
    ss       405.2   428.2   450.6    198.6   199.3   199.8    423.0   434.9    228.9
    ff       236.5   254.2   278.8    118.1   118.8   119.2    248.0   255.1    135.4

Global routing left setup at -4.4 ps and hold at -13.7 ps; detailed routing
ended clean in 35.5 minutes at six threads (322,861 um, 346,268 vias).  The
repair stage::

    routed, extracted
    ss  setup wns    -5.2 ps  tns       -6.3 ps
    ff  hold  wns   -33.3 ps  tns      -69.4 ps
    slews: 7 nets, 10 buffers, 1 cell resized; setup: 8 cells resized, 2 pin swaps; hold: 534 buffers
    router violations 0                 (40.8 minutes at six threads)
    after repair, extracted
    ss  setup wns    13.1 ps  tns        0.0 ps
    ss  hold  wns    14.8 ps  tns        0.0 ps
    ff  setup wns   176.1 ps  tns        0.0 ps
    ff  hold  wns    -3.3 ps  tns       -3.3 ps

The one miss, collector/data[35] through an inverter to
mf_queue/entries[39].entry_data[35], sits on a net that the slew repair had
split; sign-off on U5's final database as it was read the same -3.3 ps, and
nothing else failed in the checks that had finished (slack, electrical,
clocks, lvs, routing, ir among them).  A last stage (``flow/gme_top/eco_hold.tcl``,
6_4_hold) first put delay cells in front of the four inputs under 5 ps and
routed only their nets and their neighbours' again; detailed routing stopped
both times on DRT-1231, a scan-enable pin without an access point on a
register some 480 um from the new cells.  The stage now swaps the register that
launches each remaining miss to the slower threshold flavour of the same
cell, whose outline and pins are the same, so no wire moves::

    mf_queue/entries[39].entry_data[35]$_DFF_P_/D at -3.3 ps: collector/data\[35\]$_DFF_P_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R, now 5.1 ps
    after the swaps, on the same parasitics
    ss  setup wns    13.1 ps       ff  hold  wns     0.6 ps

``make targets-top`` on U5's final database (before the swap, which moves no
clock pin)::

    clock_insertion  431.5 ps       at most 600.0 ps   PASS  (7789 top flops and 8 x 3522 tile flops, rise at SS, extracted)
    clock_skew       85.2 ps        at most 100.0 ps   PASS  (arrivals 346.3 to 431.5 ps)
    tile_pins        11.7 ps        at most 15.0 ps    PASS  (8 tile clock pins at 167.2 to 178.8 ps)

The buffer of its own below each tile pin left the pins 11.7 ps apart (U4:
10.9 ps), so the spread between tiles does not come from the last wire alone;
it was not traced further.

``make hierarchy`` on R5 and U5's final database (before the swap, which
touches no path across a tile pin)::

    ss setup  paths  2788  worst gap  -33.66 ps  mean gap   +1.19 ps  over 10 ps    16  FAIL
    ff hold   paths  2788  worst gap  -18.45 ps  mean gap   -0.76 ps  over 10 ps    16  FAIL
    chain hops 455 of 455 expected, worst hold 86.26 ps, 0 below 0 ps  PASS
    chain register spread at ff, widest 15.88 ps, at most 20 ps  PASS

The 16 pins over 10 ps are again each tile's scan_out[2] and scan_in[3],
joined inside one tile by the top's scan stitching.  On U4 the same check
also put eight tiles' scan_out[1] between +12.86 and +12.96 ps at FF hold
(the views kinder than flat timing) and one at -10.48 ps at SS; on U5 the
next worst are scan_en at -4.90 ps (SS) and scan_out[1] at +6.26 ps (FF).
The U4 case was not traced.
``make scan-shift-top`` on U4 shifted a pattern through all 16 chains
(2,247 and 2,248 flops) in 4,592 cycles: ``SCAN SHIFT PASS``.
``make scan-shift-top`` on U5 (before the swap) shifted a pattern through
all 16 chains (13 of 2,248 flops, 3 of 2,247) in 4,592 cycles:
``SCAN SHIFT PASS``.

.. image:: img/top_final_u5.png
   :width: 700

``signoff run signoff/gme_top.toml --record`` on U5 with the swap ended in
SIGNOFF PASS with 29 checks passed (faults, frozen, antenna, rebuilt and
record not applicable), after 1,251 s of its longest check (drc), and wrote
its figures to ``runs/signoff.csv``::

    PASS  slack        setup/func/SS +13.1 ps, sample_skid/read_select to configuration/rb_count[15]
                       hold/func/FF +0.65 ps, hold/func/TT +10.3 ps, collector/data[37] to mf_queue/entries[39].entry_data[37]
    PASS  electrical   slew/func/SS worst 284.9 ps (at most 320)
    PASS  clocks       slew/func/TT worst 35.5 ps (at most 60); port skew at SS 14.2 ps (at most 50)
    PASS  ir           drop/VDD 1.82 %, drop/VSS 1.68 % (at most 2.5)
    PASS  lvs, drc, routing, equiv, rtl, structure, levels, power (142.4 mW), coverage (100 % lines, 99.6 % branches)

Hold at FF passes by 0.65 ps, on the input next to the one that the swap
mended.  The same run before the swap (U5 as routed) failed only on that
one hold miss, and on the levels check, since that build folder had no copy
of the tile's own sign-off report (its power check then counted the tiles
at 0 mW: 49.3 mW).

Run U6: tile clock pins balanced on the routed top
--------------------------------------------------

``make signoff`` from a clean checkout (run M2, ``signoff_clean``) signed
the top off, but the project's target script put its tile clock pins 21.0 ps
apart at SS, against 15 ps (U5: 11.7 ps).  Traced buffer by buffer on the
script's extracted parasitics, the tile tree's root (x = 277 um) reaches two
first-level buffers (143 and 412 um), four second-level ones (77, 211, 345
and 479 um) and the buffer below each tile pin::

    tile  level 2 out  pin buffer out  pin (late)   last wire and buffer
    0     151.6        187.9           189.3        36.3 ps
    1     151.6        188.9           190.1        37.3 ps
    2     151.0        180.4           181.6        29.4 ps
    3     151.0        180.1           181.5        29.1 ps
    4     143.8        176.6           178.3        32.8 ps
    5     143.8        172.8           174.3        29.0 ps
    6     150.0        182.7           184.1        32.7 ps
    7     150.0        179.8           181.1        29.8 ps

The tree stage had the pins within 0.5 ps on estimated wires.  After
routing, the last wire to the pins of tiles 0 and 1, over the corner-turn
SRAMs, is 4 to 8 ps slower than the others, and the second-level buffer of
tiles 4 and 5 is 7 ps earlier than the other three.  Each pin's early
arrival is 5.2 to 5.8 ps below its late one, and the script measures the
latest late against the earliest early arrival.

The hold stage (``flow/gme_top/eco_hold.tcl``) now balances the pins before
its register swaps: the buffer below each tile pin drives that pin alone, so
its threshold flavour moves one tile's arrival and no wire.  Each flavour
(L, R, SL) of each buffer is timed in turn on the stage's extracted
parasitics, and the set with the least spread of late arrivals at SS is
kept, with the fewest changes among equal ones.  Run U6 ran that stage (commit ef5a43a), with
the code as committed (its comments were reworded after the run), then the
finishing stage and GDS, on a copy of M2's build, by ``make top-hold`` and
``make top-final`` in a second build folder::

    tile clock pins at SS, late arrival
      tiles[0].tile_instance/core_clk BUFx12f_ASAP7_75t_L     222.0 ps  BUFx12f_ASAP7_75t_L     222.0 ps
      tiles[1].tile_instance/core_clk BUFx12f_ASAP7_75t_L     222.8 ps  BUFx12f_ASAP7_75t_L     222.8 ps
      tiles[2].tile_instance/core_clk BUFx12f_ASAP7_75t_L     213.9 ps  BUFx12f_ASAP7_75t_L     213.9 ps
      tiles[3].tile_instance/core_clk BUFx12f_ASAP7_75t_L     213.8 ps  BUFx12f_ASAP7_75t_R     221.5 ps
      tiles[4].tile_instance/core_clk BUFx12f_ASAP7_75t_L     210.4 ps  BUFx12f_ASAP7_75t_R     218.5 ps
      tiles[5].tile_instance/core_clk BUFx12f_ASAP7_75t_L     206.3 ps  BUFx12f_ASAP7_75t_R     213.9 ps
      tiles[6].tile_instance/core_clk BUFx12f_ASAP7_75t_L     216.5 ps  BUFx12f_ASAP7_75t_L     216.5 ps
      tiles[7].tile_instance/core_clk BUFx12f_ASAP7_75t_L     213.4 ps  BUFx12f_ASAP7_75t_R     221.4 ps
      spread 16.6 ps before, 8.9 ps after (4 buffers changed)
    after the tile pins' buffers, on the same parasitics
    ss  setup wns    10.7 ps  tns        0.0 ps       ff  hold  wns    -2.5 ps  tns       -3.8 ps
    registers swapped 1 (collector/data[37], -2.5 ps to +5.3 ps)
    after the swaps, on the same parasitics
    ss  setup wns    10.7 ps       ff  hold  wns     3.2 ps

The stage's arrivals carry the flow constraints' latency and derates, so
they stand above the script's.  The R flavour slowed a pin by 7.6 to 8.1 ps;
no set of flavours, SL below tiles 0 and 1 among them, gave a smaller spread.  ``make
targets-top`` on U6's final database::

    clock_insertion  442.7 ps       at most 600.0 ps   PASS  (7789 top flops and 8 x 3522 tile flops, rise at SS, extracted)
    clock_skew       96.4 ps        at most 100.0 ps   PASS  (arrivals 346.3 to 442.7 ps)
    tile_pins        14.2 ps        at most 15.0 ps    PASS  (8 tile clock pins at 175.9 to 190.1 ps)

The skew and insertion stay where the latest pin (tile 1) puts them.
``signoff run signoff/gme_top.toml`` on U6 ended in SIGNOFF PASS with 30
checks passed (frozen, antenna, rebuilt and faults not applicable; drc took
3,282 s): setup at SS +10.7 ps, hold at FF +3.2 ps (TT +10.8 ps), clock slew
37.0 ps, port skew 16.6 ps, drop 1.82%, power 142.5 mW, the same as M2's
but for power (142.516 against 142.518 mW).  The hierarchy comparison and
the scan shift were not run on U6; the swaps change no net, and its layout
looks as M2's (``img/top_final_m2.png``), since the swapped cells keep their
outlines.
