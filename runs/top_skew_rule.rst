Top skew rule of release 1.3
============================

Release 1.3 tightens the tile's clock tree to save power.  The top's own
registers span 76.1 ps at SS (run M6), so once the tile skew falls below
about 61 ps they set the top skew, and release 1.2's rule (tile skew plus
tile pin spread plus 2 ps, never above 90 ps) cannot be met whatever the top
tree does.  The targets script now holds the top skew at SS within 2 ps of
the larger of two floors, and under the cap of 90 ps:

- the tiles' floor, tile skew plus tile pin spread;
- the top's floor, the span of the top's own registers.

The line is named ``skew_floor`` (``skew_tile_floor`` before), and its note
gives both floors.  The margin is ``top_skew_floor_margin_ps`` of the own
limits (``top_skew_tile_margin_ps`` before) and applies to both floors.  At
FF the line is printed and not judged, as before.

Bad input
---------

``make targets-top-bad`` keeps its hand-written top (four stand-in tiles,
the fourth three buffers late, and one top flop clocked at the root), since
the case files are locked in this release.  Its skew exceeds both floors, and
the check now also requires both floors in the note:

.. code-block:: text

    skew_floor       329.2 ps       at most 152.0 ps   FAIL  (tile floor 152.0 ps: tile skew 73.4 ps + tile pins 76.6 ps + 2.0 ps; top floor 2.2 ps: top flops 19.7 to 19.8 ps, 0.2 ps + 2.0 ps; tile flops 198.9 to 348.8 ps)
    skew_cap         329.2 ps       at most 90.0 ps    FAIL

The input has a single top flop, so its top floor is never the larger.  No
input on which the top's floor decides the verdict has been run.

Run J1, release 1.2's build
---------------------------

Run J1 is ``make targets-top`` with the new script on the final databases of
release 1.2 (run M7's build, on M6's layout), read in place with
``OWN_TOP_DB``, ``OWN_TILE_DB``, ``OWN_TILE_LIB`` and ``OWN_TILE_LIB_FF``
naming them and every output written to this build.  OpenROAD ran with 2
threads, and the run took 2 min 16 s.  The tile's own range at the pin
buffers' transition was 184.5 to 257.9 ps at SS and 112.3 to 156.5 ps at FF.
It ended ``targets top: 0 failed`` at both corners:

.. code-block:: text

    clock_insertion  457.1 ps       at most 600.0 ps   PASS  (7825 top flops and 8 x 3522 tile flops, rise at SS, extracted)
    clock_skew       86.5 ps        at most 100.0 ps   PASS  (arrivals 370.6 to 457.1 ps)
    tile_pins        13.1 ps        at most 15.0 ps    PASS  (8 tile clock pins at 186.1 to 199.2 ps, slew up to 20.8 ps)
    skew_floor       86.5 ps        at most 88.5 ps    PASS  (tile floor 88.5 ps: tile skew 73.4 ps + tile pins 13.1 ps + 2.0 ps; top floor 78.1 ps: top flops 379.6 to 455.7 ps, 76.1 ps + 2.0 ps; tile flops 370.6 to 457.1 ps)
    skew_cap         86.5 ps        at most 90.0 ps    PASS
    clock_insertion  289.5 ps       at most 600.0 ps   PASS  (7825 top flops and 8 x 3522 tile flops, rise at FF, extracted)
    clock_skew       60.3 ps        at most 100.0 ps   PASS  (arrivals 229.2 to 289.5 ps)
    tile_pins        13.6 ps        at most 15.0 ps    PASS  (8 tile clock pins at 119.4 to 133.0 ps, slew up to 12.8 ps)
    skew_floor       60.3 ps        (59.8 ps)          judged at SS only  (tile floor 59.8 ps: tile skew 44.2 ps + tile pins 13.6 ps + 2.0 ps; top floor 53.3 ps: top flops 229.2 to 280.5 ps, 51.3 ps + 2.0 ps; tile flops 231.7 to 289.5 ps)

Channels (4.32 um) and the SLVT share (0.8%) read as in run M7.  On release
1.2's figures the tiles' floor is the larger by 10.4 ps, so the bound stays
at run M6's 88.5 ps and the verdict is unchanged.

=======================  ===================  ===================
Figure at SS             Rule of release 1.2  Rule of release 1.3
=======================  ===================  ===================
Tiles' floor + 2 ps      88.5 ps              88.5 ps
Top registers + 2 ps     --                   78.1 ps
Bound, cap               88.5 ps, 90.0 ps     88.5 ps, 90.0 ps
Top skew, verdict        86.5 ps, PASS        86.5 ps, PASS
=======================  ===================  ===================
