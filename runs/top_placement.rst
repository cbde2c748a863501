Top placement
=============

gme_top was synthesized with the tiles and SRAMs as black boxes and placed
by ``make top-place`` against three successive views of the tile.

=========================  ============  ==================  =================
                           Run 1 (stub)  Run 2 (tile 23:21)  Run 3 (tile views)
=========================  ============  ==================  =================
WNS at SS                  +2.4 ps       -477.5 ps           +4.6 ps
TNS at SS                  0             -139,893 ps         0
synthesized cells          24,978        23,846              23,846
placed cells               25,826        24,538              24,677
=========================  ============  ==================  =================

Run 1 used a placeholder tile.  Run 2 used views written by hand from an
early tile placement, which asked for scan_en 1,002 ps before the clock, and
repair stopped with 1,638 violations on scan_en alone.  It also showed that
timing-driven global placement strips a buffer tree and rebuilds scan_en
(7,885 loads in the top) as a string.  Before run 3 the scan enable became a
two-level tree by location (leaves of 32 loads, branches of 16 leaves), held
with dont_touch through global placement; the farthest SE pin fell from 2,601
to 459 ps before repair.

Run 3 figures (5_place.rpt)::

    WNS                   +4.6 ps
    TNS                   0
    synthesized cells     23,846 std cells (7,789 flops), 8 tiles, 6 SRAMs
    placed cells          24,677, 5,856 taps
    SLVT                  0
    utilization           70.4% of the core with taps and macros
    scan chains           16 of 2,247 or 2,248 flops

The die is derived from the tile's outline: 556.4 x 187.9 um with a tile pitch
of 66.96 um (4.32 um channels).  Every chain_out bit lies on its neighbour's
chain_in track.

The worst path runs from the estimate skid buffer through the estimate
input's group logic into the sample input's accept and the RE FIFO's count
(24 cells, +4.6 ps).  It has no margin for clock skew.  If the clock tree
takes it negative, the estimate input's status that lets samples through
should be registered before the sample input uses it.

The synthesized count is above the specification's estimate of about 13,000
top cells: the MF output FIFO (40 entries in flops) has 7,251 cells and the RE
FIFO 4,973.  It is within the size check's 1.5 times 28,000.

.. image:: img/top_place_run3.png
   :width: 600

Early sign-off of 5_place.odb passed lock, placement, exceptions,
constrained and sdc once the clock, reset, scan and test ports had entries in
mode func.  Not run: hold, clock tree, routing and IR drop.
