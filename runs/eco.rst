ECO of release 1.1
==================

Release 1.1 adds the ERRORS register at 0x7 and reads ID as 0x474D4502
(Interface, Registers).  It is made as an ECO on the routed top of release
1.0 as make rebuilds it, and the tile does not change.

The files that this record names (``eco/``, ``flow/gme_top_eco/``, the
configuration ``gme_top_eco``) were removed in release 1.2, which carries the
change in its RTL.  They are in commit f287bf4.

Plan
----

The RTL, model, bench and cases of the change are one patch,
``eco/release_1_1.patch``, which make applies to a copy of the sources in
``build/gme_top_eco/source``.  The stages that follow read the released
top's database and never change a file of release 1.0:

=====================  ==========================================================
Stage                  What it does
=====================  ==========================================================
synthesis              the patched RTL with release 1.0's synthesis settings
                       (``build/gme_top_eco/1_synth.v``, the netlist that sign-off
                       proves the patched top against)
cones                  ``flow/gme_top_eco/cones.py``: the fan-in cones of the
                       changed registers in the new netlist, back to registers
                       and module inputs, each input found as a net of the
                       routed top; the old cells left without a load
patch and route        ``flow/gme_top_eco/patch.tcl``: cones in, old cells out,
                       new cells placed with every old cell locked, new
                       registers on clock leaves with room and in the scan
                       chain of the nearest old register, then the changed
                       nets routed by incremental global and detailed routing
repair and route       ``flow/gme_top_eco/repair.tcl``: repair on the extracted
                       routes with every old cell and every untouched net held,
                       then the nets that repair changed routed again
hold stage, finish     release 1.0's ``eco_hold.tcl`` and ``finish.tcl``, and
and GDS                its GDS stream, unchanged, run in
                       ``build/gme_top_eco/release_view`` where ``build/gme_top``
                       is the ECO's folder
=====================  ==========================================================

The changed registers are the new ERRORS counts, the response data that the
response queue stores (its entries take the configuration block's response
output, status in bits 47 to 45 and data in bits 31 to 0) and
STATUS.config_error, which a read of 0x7 no longer sets.  ``roots.txt`` names
them.  Outputs of the configuration block that do not change (mask,
gram_enable) are taken from the routed top as they are.  A difference by name
against a fresh synthesis is never made: it would undo the scan flops, the
repair cells and the flavour swaps of release 1.0.

Sign-off of the ECO is ``signoff/gme_top_eco.toml``, with the top's locked
limits and a [frozen] table that starts from the released top and keeps
placement, pins, pin order, outline and clock tree.  Its except list is
written by ``flow/gme_top_eco/frozen_table.py`` from the ECO's cell list and
the hold stage's report, and the ECO build stops if a rebuild changes other
cells.  The list holds the changes that the frozen check reports: the removed
cells, the new registers (new clock tree sinks) and clock buffers of another
flavour.  Cells that the ECO adds elsewhere are no change of a kept item, and
the check refuses an except entry that matches nothing (item ``listed``).
Two goals hold the ECO to no start cell moved and to the bound on nets routed
again.

Trial routes (runs V1 to V4)
----------------------------

Routing only the changed nets had never worked on this top (review case
F1).  Before the ECO, a change of its size was routed on a copy of run M4's
final top: 197 cells in the configuration logic (two 16-bit counters on two
clock leaves, a scan enable buffer, a 16-cell multiplexer in front of
configuration registers, 20 inserted buffers), placed with every other cell
locked.  Each run was one OpenROAD session at 4 threads: ``read_db``,
``remove_fillers``, snapshots of every net's pins and wire,
``global_route -start_incremental``, the change, ``detailed_placement``, then
the wires of the changed nets destroyed, ``global_route -end_incremental``
and ``detailed_route``.  The machine was shared with a tile build, so the
times are upper bounds.

=====  ==========================================  =======  ==============  ==========  ==========
Run    Change                                      Changed  New wires       Detailed    Router
                                                   nets     (not changed)   routing     violations
=====  ==========================================  =======  ==============  ==========  ==========
V1     the trial change                            250      314 (64)        38 min      0
V2     as V1 with the old cells unlocked           651      664 (14)        37 min      0
       (244 moved)
V3     V1's change through ``reroute.tcl``         250      312 (64)        39 min      0
V4     V3 and 24 flavour swaps and 24 resized      298      470 (180)       43 min      0
       buffers spread over the die
=====  ==========================================  =======  ==============  ==========  ==========

Nets with new wires were counted by comparing every net's wire with the
start database, once as DEF text and once by a checksum in the session; both
gave the same nets.  In V1 and V3 the 64 nets that were not changed lie
inside the changed nets' bounding box.  The router rewrote the wires of 79
clock nets with the double-spacing rule without a change of shape, dropping
only the taper flag of their pin vias, which the checksum leaves out.  The
first passes of detailed routing cover the whole die, so a route takes about
40 minutes at 4 threads however small the change.

At FF, the early arrivals at the 19,995 register inputs that the change did
not touch moved by -0.09 to +1.67 ps (the full route of release 1.0 moved
them by up to 13.3 ps).  Configuration registers on the two loaded leaves,
or on leaves whose wires the router moved, were clocked up to 4.4 ps later at
FF and 8.6 ps at SS, for up to 7.4 ps of hold slack; V1 read hold +4.5 ps at
FF (M4: +5.5 ps).  Release 1.0's hold stage therefore runs again after the
ECO.

None of the four runs stopped on DRT-1231, crashed or began a route of the
whole top, so the cause of the stops of release 1.0 was not found.  Every
connected pin of the released database has an access point, and each run
computed pin access again for all 36,429 instances with none left without
one.  The message is raised in detailed routing's net setup, which reaches
the whole die, so the distance of the pin from the change says nothing of
the cause.  Sessions that ran ``repair_design`` or ``repair_timing`` inside
the incremental global route, as run E1 did, were not repeated in the trial.
The ECO route kept a fallback for it: read the pins without access from the
router's output, destroy their nets' wires and route again.  The closing run
met the stop and found its cause (section The closing run), and the fallback
now starts a session of its own.

Bound.  An ECO route may give new wires to at most twice the nets whose pins
changed (V3 1.25, V4 1.58 times), and ``droute.tcl`` fails above it.
Unlocked old cells gave 2.6 times the changed nets (V2), so the old cells
stay locked in every placement of the ECO.

Not checked in the trial: removal of cells of the release, the TT corner and
shift mode, the clock slew of the two loaded leaves, timing of V2 to V4, and
other thread counts.  The kit's LEF has no antenna rules, so the antenna
check found nothing by construction.

The ECO on run M4's top (run X1)
--------------------------------

Run X1 made the ECO by hand, stage by stage with the committed scripts, on a
copy of run M4's final top and tile views, in a build folder of its own, at
8 threads (release 1.0's hold stage and finish at 6, as its make rules pin
them).

Cones.  The patched RTL synthesized in 1 min with release 1.0's settings
(gme_config 1,071 cells, 904 in release 1.0).  ``cones.py`` found::

    cone 358 cells and 32 new registers, 209 inputs (32 from new registers),
    390 new nets, 141 pins moved, 163 old cells without a load

The 141 pins are the D inputs of the four response queue entries for 35
response bits and of STATUS.config_error.  The 163 old cells are 154 gates of
the old read multiplexer and status decode, one clone and eight buffers of
release 1.0's placement repair (six of them inside the configuration block).
Equivalence (sign-off ``equiv``, and ``structure``) passed on the patched top
before any route, in 37 s each.

Patch and first route.  Legalization with every old cell locked moved the
new cells by 3.07 um on average and at most 10.99 um from their start places
(the mean of the pins that they share nets with).  All 32 registers joined
existing leaves that keep their sinks within 18 um (8 leaves, now 3 to 32
sinks, none new), and both counters went into scan chain 3, which grew from
2,248 to 2,280 flops (1.4% above the other 15).  The route::

    nets changed 613
    nets without access 0
    nets with new wires 636, of which neighbours 23, limit 1000
    detailed routing 22.8 minutes, 1 attempts
    router violations 0

Repair and second route.  The new cones came out of synthesis unsized, and
the first route read setup at -76.4 ps at SS on 106 endpoints, all into the
response queue and the counters; the worst path runs from the sample skid
buffer's read_select through an AO21x1 driving four queue entries at 180 ps
of slew.  ``repair_timing`` stopped on this database in each form tried: with
an incremental global route in the session on RSZ-0074 (a net of the RE FIFO
that carries only detailed routes), the same with buffering skipped, and
without a global route in the session with a segmentation fault.  The stage
therefore sizes the patch's cells on the extracted routes itself: 21 cells,
each to the drive or flavour of its function that gives its path the most
slack without lowering the top's worst slack, for example
``eco_1185 AO21x1_R to AO21x2_L`` (-39.8 to +16.9 ps on its path).  A
sizing loop that took only the path's own slack lowered the top's worst slack
to -1,078 ps through the larger cells' load on shared drivers, and was
replaced by this one.  The 165 nets of the resized cells were routed again::

    nets changed 165
    nets with new wires 172, of which neighbours 7, limit 330
    detailed routing 24.1 minutes, 1 attempts
    router violations 0

Hold stage.  Release 1.0's ``eco_hold.tcl`` changed no tile clock buffer
(pins 14.2 ps apart at SS and 12.9 ps at FF before and after) and no cell for
setup, and gave two new counter registers the R flavour for hold on their
scan hops::

    configuration/estimate_errors[1]$_SDFFE_PN0P_/SI at 1.4 ps: ... SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R, now 9.3 ps
    configuration/estimate_errors[13]$_SDFFE_PN0P_/SI at 2.7 ps: ... SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R, now 10.9 ps

Flow timing (extracted, two corners in one session, as the stages report
it):

==========================  ============  ============
Stage                       SS setup      FF hold
==========================  ============  ============
release 1.0, sign-off (M4)  +12.0         +5.5
patch, first route          -76.4         +1.2
sized, second route         +9.0          +1.4
hold stage                  +9.0          +5.1
==========================  ============  ============

Finish placed the fill again (796,066 fillers), with no antenna violation and
both supply nets connected, and the GDS streamed without error.

Sign-off of run X1.  ``signoff run signoff/gme_top_eco.toml -j 6 --record``
on X1's final top, with its [frozen] table (163 removed cells, 32 new clock
sinks, no clock buffer changed) and the goal on nets routed again then at
1,000::

    PASS  equiv        6 of 6 items passed, 142 s
    PASS  frozen       6 of 6 items passed, 349 s
    PASS  slack        36 of 36 items passed, 764 s
    PASS  clocks       10 of 10 items passed, 1059 s
    PASS  drc          3 of 3 items passed, 3634 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS gme_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

==============================  ==================  ==================
Figure                          X1                  M4 (release 1.0)
==============================  ==================  ==================
Setup at SS                     +8.98 ps            +12.0 ps
Hold at FF, TT                  +5.15 ps, +13.1 ps  +5.5 ps, +13.4 ps
Clock slew                      42.4 ps             42.4 ps
IR drop, VDD and VSS            1.82%, 1.68%        1.82%, 1.68%
Power at the workload           142.56 mW           142.49 mW
Cell area                       4,943 um2           4,912 um2
Wire length                     329,246 um          325,112 um
Cells added, removed, resized   390, 163, 0         --
Cells moved                     0 (goal 0)          --
Nets with new wires             860                 --
Coverage, lines and branches    100%, 99.6%         100%, 99.6%
Mutants, all and control        29 of 30, 20 of 20  29 of 30, 20 of 20
==============================  ==================  ==================

Since the hold stage only swapped flavours, ``cells_resized`` counts no
change of outline; the 21 sized cells are new ones.  The goal on nets routed
again is now twice the 778 nets whose pins X1's two routes changed (1,560),
from the trial routes' bound.

Own checks on X1's final top:

- targets at SS: insertion 437.0 ps, skew 88.7 ps (arrivals 348.3 to
  437.0 ps), tile pins 12.9 ps; at FF: 279.3 ps, 61.7 ps and 12.6 ps; channels
  4.32 um, SLVT 0.0% of 30,589 cells.  All pass, and the skew is that of
  run M4, so the ECO spent none of its margin.
- hierarchy: 0 of 2,788 tile pins over 10 ps, worst -6.07 ps at SS and
  +4.47 ps at FF (scan_out[1] pins), chain hops 455 of 455 at +82.44 ps,
  register spread 15.88 ps.  Pass.
- four-state on the patched RTL, with release 1.0's config case as stimulus
  (the bench takes no case that holds resets or framing errors): pass.
- scan shift through the 16 chains of the patched netlist: every chain
  passes, chain 3 with 2,280 flops (2,376 bits through it), in 4,656 cycles
  at 100 MHz.

The closing run
---------------

The closing run is ``make signoff SIGNOFF_RUN_ARGS=--record`` in a fresh
clone with an empty HOME and the build folder
``/var/cache/junco-gme/build_rel11``.  It began with release 1.0's build
steps from commit 367fe04 (their inputs are those of 1e2e091), which took
4 h 02 min on a machine shared with run X1 and the trials.  The rebuild is
not bit-exact: the tile's final database differs from run M4's, and the top
read -25.6 ps at SS and -10.8 ps at FF before its repair stage, where M4 read
-8.0 ps and -10.6 ps.

First ECO route of the closing run (run X2).  The ECO stages were then
started in the same folder with ``make eco-final`` at commit 25760e2.  The
cones removed 165 old cells (X1: 163), since the rebuilt top's placement
repair named its buffers differently.  The first route stopped on DRT-1231,
at a pin far from the change::

    [ERROR DRT-1231] Pin mf_queue/entries\[12\].entry_data\[21\]$_DFF_P_/SE does not have access point

The fallback of that commit removed the wires of that pin's net,
scan_enable_leaf_206_net, and routed again in the same session.  The second
route's first pass began at the 1,216 violations that the stopped route had
reached at 70% of its first pass, and after 65 iterations it ended there::

    nets changed 613
    nets without access 1 scan_enable_leaf_206_net
    nets with new wires 708, of which neighbours 94, limit 1226
    detailed routing 40.0 minutes, 2 attempts
    router violations 1216

So a second ``detailed_route`` in the session of a stopped one starts from
the stopped route's partial wires.

Retry by hand (run X3).  A retry in a session of its own, on a copy of that
build's ``1_patch.odb`` (the patched top before its route), showed the
changed nets and scan_enable_leaf_206_net to the incremental global router
by taking a pin off and back, removed their wires and routed at 8 threads.
Detailed routing met no DRT-1231 and ended clean, but 390 nets were left
without a wire, as many as the patch's new nets::

    nets changed 614
    nets without access 0
    nets with new wires 237, of which neighbours 13, limit 1228
    detailed routing 20.6 minutes, 1 attempts
    router violations 0
    unrouted nets 390

Taking a pin off and back shows a changed old net to the global router, but
not a net that the patch created before the router started.

Cause of the stop.  Two runs on the closing run's build located it:

- run V5: ``detailed_route`` on the rebuilt release 1.0 top itself, with
  its fill removed and nothing changed (one pass, 6 threads, a session of
  its own), stopped at the same pin at 70% of its first pass, with 0
  violations up to then.  V5 was run by hand; the script of ``make eco-base-route``
  (commit 9ebea65), which runs the same commands and writes their outcome
  to ``build/gme_top_eco/base_route.rpt``, was then run on the same build
  and stopped there too::

      stopped: DRT-1231
      pin without access point: mf_queue/entries\[12\].entry_data\[21\]$_DFF_P_/SE  So the stop is a property of the rebuilt top's database, not of the
  ECO: its pin, SE of a register of the MF queue at x 502.5 um, is 400 um
  from the nearest ECO cell (x 103 um), no removed cell was near it and its
  net gained no pin.
- the detailed route of the ECO in a fresh session from the globally routed
  database (below) stopped at the same pin at the same point, so the stop
  repeats exactly on one database at 8 threads.

The register's net was routed last by release 1.0's own ECO stage (its
wire went from 848 to 827 um between ``6_2_route.odb`` and
``6_3_eco.odb``); the register and its neighbours kept their masters and
places.  Every pin had an access point when the router computed pin access
(``#stdCellPinNoAp = 0`` for 36,411 instances), so the access point is lost
later, in the net setup of the first pass for a net that is already
routed.  On run M4's top (X1, V1 to V4) no route stopped.  Why this one net
loses its access point in the router was not found.  What serves is the fix
that the router's own state allows: a route in a session of its own, on a
database where that net has no wires.

Route in sessions of their own (closing run, from commit 6ff4fe3).  The
patch's session and the repair's session now end with the incremental
global route and write its guides into ``2_route_groute.odb`` and
``6_3_eco_route_groute.odb``.  ``droute.sh`` runs detailed routing on that
database in a session of its own (``droute.tcl``); a session that stops on
DRT-1231 adds the pin's net to ``*_no_access.txt`` and exits with status 3,
and the next session starts again from the globally routed database with
that net's wires removed, at most four sessions.

The closing run's ECO build (run M5).  ``make eco-final`` then ran again in
the same folder from 03:41 to 04:53 (73 min, 8 threads, beside run V5 and
the tile's release run), and ``make eco-frozen-table`` wrote the [frozen]
table of that build, committed as f287bf4.  Stage by stage:

- patch (commit 6ff4fe3): 390 cells added, 165 removed, 141 register inputs
  moved to new drivers; legalized with a mean move of 2.98 um and at most
  10.91 um; the 32 new registers on eight existing clock leaves, 15 of them
  on clock_leaf5261 and the most loaded leaf at 32 sinks; 16 sample_errors
  and 16 estimate_errors registers stitched into the chain from scan_in[3].
- first route: the first session stopped on DRT-1231 at the pin above, at
  70% of the first pass; the second, from the same globally routed database
  without the wires of scan_enable_leaf_206_net, ended clean::

      nets changed 613
      nets without access 1 scan_enable_leaf_206_net
      nets with new wires 639, of which neighbours 25, limit 1226
      detailed routing 21.8 minutes, attempt 2
      router violations 0
      antenna violations 0
      unrouted nets 0

  On its extracted routes with the flow's constraints: setup -48.3 ps at SS,
  hold +2.8 ps at FF.
- sizing of the patch's cells: 5 cells, setup +8.7 ps at SS; the route of
  their 15 nets ended clean in one session (15 nets with new wires, none a
  neighbour).
- release 1.0's hold stage: no tile pin buffer changed (pins 13.0 ps apart at
  SS, 10.7 ps at FF), four registers from L to R (three new ERRORS
  registers and sample_skid/entries[1].entry_word[27]); setup +8.7 ps at
  SS, hold +5.2 ps at FF.
- fill, final database and GDS as for release 1.0.

Sign-off steps of run M5.  ``make signoff SIGNOFF_RUN_ARGS=--record`` then
ran in the same folder at commit f287bf4, from 04:56 to 07:42 (166
min).  The build steps found nothing to do; the tile's sign-off, release
1.0's sign-off and the four lanes ran, and it ended::

    signoff: 15 passed, 0 failed

The release runs, ``signoff run --release`` on gme_tile (commit 6ff4fe3,
whose tile inputs are those of f287bf4) and on gme_top_eco (f287bf4), each
with an output folder of its own and beside the steps above, ended in
SIGNOFF PASS (gme_tile 28 checks, gme_top_eco 31).

==============================  ==================  ==================  ==================
Figure                          M5, release 1.1     M5, release 1.0     X1
==============================  ==================  ==================  ==================
Setup at SS                     +8.75 ps            +9.26 ps            +8.98 ps
Hold at FF, TT                  +5.16 ps, +12.7 ps  +5.16 ps, +12.7 ps  +5.15 ps, +13.1 ps
Clock slew at TT                47.5 ps             47.5 ps             42.4 ps
IR drop, VDD and VSS            1.82%, 1.68%        1.82%, 1.68%        1.82%, 1.68%
Power at the workload           142.52 mW           142.45 mW           142.56 mW
Cell area                       4,939 um2           4,909 um2           4,943 um2
Wire length                     328,560 um          324,614 um          329,246 um
Cells added, removed, resized   390, 165, 1         --                  390, 163, 0
Cells moved                     0 (goal 0)          --                  0
Nets with new wires             860 (goal 1,560)    --                  860
Coverage, lines and branches    100%, 99.6%         100%, 99.6%         100%, 99.6%
Mutants, all and control        29 of 30, 20 of 20  29 of 30, 20 of 20  29 of 30, 20 of 20
==============================  ==================  ==================  ==================

The one resized cell is sample_skid/entries[1].entry_word[27], which the
hold stage gave the R flavour; its outline and place are unchanged.

Own checks of run M5 (the step logs in ``build/signoff_steps``):

- eco-base-check: the rebuilt release 1.0 top passes sign-off with its
  figures within the record's bounds of run M4 (``released top: PASS
  record pass``).
- targets on the patched top at SS: insertion 440.6 ps, skew 96.0 ps
  (arrivals 344.6 to 440.6 ps), tile pins 11.7 ps; at FF: 276.1 ps, 57.4 ps
  and 10.5 ps; channels 4.32 um, SLVT 0.0% of 30,541 cells.  The same
  script on the rebuilt release 1.0 top of that build (``make targets-top``
  by hand, OWN=build/own_base10) read 440.6 ps, 96.0 ps and 11.7 ps at SS
  and 276.1 ps, 57.4 ps and 10.5 ps at FF: the ECO spent none of the skew
  margin, which is 4.0 ps at SS on this build.
- targets of the tile: 252.6 ps and 73.5 ps at SS, 154.5 ps and 44.0 ps at
  FF, utilization 58.8%, chain hop 2.
- hierarchy: 0 of 2,788 tile pins over 10 ps, worst -5.42 ps at SS and
  +4.13 ps at FF, chain hops 455 of 455 at +86.4 ps, register spread
  16.18 ps.
- four-state on the patched RTL: pass (3,773 cycles).
- scan shift of the tile: pass.
- scan shift of the patched top: every one of the 16 chains passes, 2,247 to 2,280 flops (chain 3 with the 32 new registers), 4,656 cycles at 100 MHz.

Hand-off.  ``make handoff`` on run X1's build (release 1.1 by default) wrote
27 files, the top's GDS, netlist and SPEF from the patched top and its SDC
from the sign-off folder of gme_top_eco, with the black box's 351 pins equal
to those of the LEF and of each Liberty view.

How run M5 ran: release 1.0's build steps 4 h 02 min (commit 367fe04's
inputs, in the session before), the failed first ECO build (X2), the ECO
build in sessions of their own 73 min, then the sign-off steps 166 min, all
in the build folder ``/var/cache/junco-gme/build_rel11`` with an empty HOME.
``make handoff`` on that build then wrote release 1.1's views: 27 files,
with the black box's 351 pins equal to those of the LEF and each Liberty
view.
