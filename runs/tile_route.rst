Tile routing
============

The tile went from placement to GDS in four routing runs (R1 to R4) on
commits 5d1a79e to 373b070.  Each run rebuilds the tile from synthesis, since
the changes moved pins or budgets.  Global routing (``route.tcl``) writes
``7_1_global_route.odb`` after repair, and detailed routing
(``detail_route.tcl``) starts from it alone.  All runs use 8 threads.

Clock tree and chain budgets
----------------------------

The first clock tree of this session missed setup at SS on one path, from
chain_in_data[11] through seven hold buffers that repair had put behind the
pin for its -21 ps minimum input delay::

    chain_in_data[11] (in)     869.3   input external delay 600 ps
    hold4100 ... hold3335      +336 ps in seven BUFx2
    slack (VIOLATED)           -29.7 ps

A chain hop starts at the west neighbour's chain_out register, which drives
its pin directly.  The flow constraints gave chain_in and chain_out the 600 ps
of the other tile ports, so the inside of the tile had only 370 ps for the
hold buffers.  The hop is now split 300 ps (chain_out, inside the launching
tile) and 670 ps (chain_in, inside the capturing tile), in the flow SDC and in
the sign-off port budgets.  The clock tree stage then met setup with 16.2 ps to
spare.

Global routing
--------------

R1 rerouted incrementally after each repair.  The second incremental pass ran
for over 20 minutes on one thread for the nets of 128 hold buffers and was
stopped.  The stage now repairs, places and routes globally once more from
scratch, which takes about half a minute.

R2 overflowed after repair (GRT-0116, 12 edges), all in the south-west
corner (x 1 to 14 um, y 0 to 8 um), where the chain_in pins, every second M4
track from 3 um up, met the feeder pins of the south edge and the chain_in
hold buffers.  The chain pins now start at 6 um and use every third track.
R3 and R4 routed with no overflow:

============  ========  ========  ========  ========  ========
Layer         M2        M3        M4        M5        M6
============  ========  ========  ========  ========  ========
R2 usage      49.2%     48.9%     28.1%     24.9%     7.3%
R2 overflow   1         2         2         5         2
R4 usage      52.6%     47.5%     24.5%     23.6%     5.7%
R4 overflow   0         0         0         0         0
============  ========  ========  ========  ========  ========

Detailed routing
----------------

In R3, 57 of the 221 south pins on M5 lay on or beside the M5 power straps
(1.8 um pitch, from 1.06 um above the south edge), so that their wires had to
leave on M4 under the rail vias.  The floorplan now keeps the pins off the
straps' tracks and their neighbours, from the same strap settings as the grid.
R3 was stopped during its first iteration, whose log, written in blocks,
showed no progress for 20 minutes; R4 showed the same pause in its log and
then finished, so the pins may not have been the cause.  R4 converged in
about 52 minutes::

    iteration   0      1      2      3     4     ...   final
    violations  10926  2909   2359   254   73          0
    Total wire length = 165321 um.
    Total number of vias = 335698.

Final tile
----------

.. image:: img/tile_final_r4.png
   :width: 300

Flops are blue, other logic green, buffers grey, and M6 red.  Figures from
``6_final_func_ss.rpt`` and ``6_final_func_ff.rpt`` (extracted parasitics):

===================================  ========================  ========================
Figure                               SS                        FF
===================================  ========================  ========================
setup WNS, mode func                 +4.4 ps                   +213.3 ps
hold WNS, mode func                  +17.0 ps                  +3.3 ps
hold WNS, mode shift                 +37.5 ps                  +12.3 ps
clock insertion min, mean, max       216.4, 246.3, 272.9 ps    125.0, 144.9, 160.5 ps
clock skew (mid arrivals)            56.5 ps                   35.5 ps
chain registers apart                17.3 ps                   16.4 ps
===================================  ========================  ========================

The clock tree stage inserted 1,829 hold buffers and global routing 79 more.
The abstract equals the one written after the clock tree, on which the top was
placed.  The first sign-off run stopped in yosys on the final netlist, where
each net that insert_buffer had named after its buffer clashed with the
instance, so finishing now renames those nets; the layout did not change.

Slew margin (R5)
----------------

R4's one slew miss was a 40-load register net (full.operands/mask[0]) that
the estimate after global routing kept under 320 ps and extraction read at
355.6 ps.  Run R5 (commit 405247a) repairs slews after global routing to 75%
of the kit's limit (``repair_design -slew_margin 25 -cap_margin 10``).  That
found four slew violations and added six buffers on three nets, beside the
same 79 hold buffers as R4.  A first attempt also raised the hold margin at
that stage from 10 to 15 ps: it found 1,426 endpoints below the margin, added
1,441 hold buffers, and the second global route went into overflow
iterations, so it was stopped and the margin stays at 10 ps.  Detailed
routing ended clean after 11 iterations::

    iteration   0      1      2      3     4    5    6    7    8   9   10  11
    violations  10940  2829   2366   195   51   25   24   24   2   2   2   0
    Total wire length = 165212 um.
    Total number of vias = 336019.

.. image:: img/tile_final_r5.png
   :width: 300

===================================  ========================  ========================
Figure (extracted)                   R4                        R5
===================================  ========================  ========================
setup WNS at SS, mode func           +4.4 ps                   +18.7 ps
hold WNS at FF, mode func            +3.3 ps                   +3.5 ps
hold WNS at FF, mode shift           +12.3 ps                  +10.1 ps
clock insertion at SS, mean and max  246.3, 272.9 ps           246.7, 273.8 ps
clock skew at SS                     56.5 ps                   56.5 ps
chain registers apart at SS          17.3 ps                   16.4 ps
slew over 320 ps at SS (sign-off)    10 pins                   none
===================================  ========================  ========================

``signoff run signoff/gme_tile.toml --record`` on R5 (commit c871457, with
the tile's slew rows gone from the pending list)::

    SIGNOFF PASS gme_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
