Sign-off from a clean checkout
==============================

Run M2 (commit 8bd09e6)
-----------------------

``make signoff`` ran from a fresh clone of commit 8bd09e6, with an empty
HOME (``env -i`` with PATH, FLOW_HOME and PYTHON_EXE only) and a build
folder of its own, started at 00:55:40 and ended after 281 minutes (16,865 s) with a verdict
on both levels.  Its steps, each with its exit status, its time and its result
as its log gives them, and the run's last line::

    === signoff-build-tile         0   1 h 14 min   tile from synthesis to GDS, views and reports
    === signoff-tile               0   17 min       SIGNOFF PASS gme_tile: 27 passed (while the top was built)
    === signoff-build-top          0   2 h 30 min   top from synthesis to GDS
    === signoff-top                0   40 min       SIGNOFF PASS gme_top: 30 passed
    === hierarchy                  2   41 min       24 pins over 10 ps at SS, 40 at FF (all scan pins)
    === scan-shift-top             0   56 min       16 chains (2,247 and 2,248 flops), SCAN SHIFT PASS
    === targets-tile               0                targets tile: 0 failed
    === targets-top                2                tile_pins 21.0 ps, at most 15 ps
    === fourstate                  0                FOURSTATE PASS
    === scan-shift-tile            0                4 chains, SCAN SHIFT PASS
    signoff: 8 passed, 2 failed

The steps of the last lane took 4 minutes together.

Both levels are signed off from the clean checkout.  ``signoff run`` on the
tile (SIGNOFF PASS, 27 checks passed; frozen, macros, antenna, rebuilt,
levels, goals and faults not applicable)::

    setup at SS +17.5 ps, hold at FF +3.8 ps (TT +13.0 ps); clock slew 35.4 ps
    cell area 4,335.3 um2 in 31,976 placed cells, wire 165,215 um, drop 0.12%
    power 11.64 mW; lines 100%, branches 100%, mutants 100%

.. image:: img/tile_final_m2.png
   :width: 300

and on the top (SIGNOFF PASS, 30 checks passed; frozen, antenna, rebuilt and
faults not applicable; drc took 2,382 s)::

    setup at SS +10.7 ps (func), hold at FF +3.2 ps (TT +10.8 ps)
    clock slew 37.0 ps, skew 57.6 ps, port skew 16.6 ps; drop 1.82% of VDD
    cell area 4,904.8 um2 in 30,297 placed cells, wire 323,453 um, 350,519 vias
    power 142.5 mW (128.1 mW of it the tiles and SRAMs); 241,912 cells over both levels

The tile came out of detailed routing slightly different from R5 at the same
flow (165,215 against 165,213 um of wire in ``runs/signoff.csv``; setup
+17.5 against +18.7 ps, hold +3.8 against +3.6 ps), and the top's routes and
arrivals differ from U5's as well (setup +10.7 against +13.1 ps, hold +3.2
against +0.65 ps).  The
top's hold stage swapped one register (collector/data[37], FF hold -2.5 ps
to +5.3 ps), after which the flow's own timing read +3.2 ps at FF, as
sign-off did.

.. image:: img/top_final_m2.png
   :width: 700

Two of the project's own checks missed:

- ``make targets-top``: the tile clock pins came out 21.0 ps apart (early to
  late arrival at SS, extracted; U5: 11.7 ps), against 15 ps::

      clock_insertion  442.7 ps       at most 600.0 ps   PASS  (7789 top flops and 8 x 3522 tile flops, rise at SS, extracted)
      clock_skew       96.4 ps        at most 100.0 ps   PASS  (arrivals 346.3 to 442.7 ps)
      tile_pins        21.0 ps        at most 15.0 ps    FAIL  (8 tile clock pins at 169.1 to 190.1 ps)

  Traced buffer by buffer on the same extracted parasitics, the late
  arrivals run from 174.3 ps (tile 5) to 190.1 ps (tile 1), and each pin's
  early arrival is 5.2 to 5.8 ps below its late one.  The tree stage had the
  pins within 0.5 ps on estimated wires (200.7 to 201.2 ps at SS).  The last
  wire, from a second-level buffer to the buffer below each pin and on to
  the pin, takes 29.0 to 37.3 ps after routing: 36.3 and 37.3 ps under the
  corner-turn SRAMs (tiles 0 and 1), 29 to 33 ps elsewhere; and one
  second-level buffer (tiles 4 and 5) is 7 ps earlier than the other three.
  The hold stage now balances these pins (run U6 in ``top_route``).

- ``make hierarchy``: chain hops pass (455 of 455, worst flat hold
  +82.9 ps; chain registers within 16.2 ps).  Of the 2,788 tile pins, 24
  are over 10 ps at SS setup and 40 at FF hold, all of them scan pins: the
  known scan_out[2] and scan_in[3] pairs (up to -33.8 ps at SS, -18.7 ps at
  FF), scan_out[1] (-10.3 to -11.0 ps at SS; +15.5 to +15.6 ps at FF, the
  views kinder than flat timing), scan_out[3] (+14 to +15 ps at FF) and
  scan_en (-12 to -13 ps at FF).  Flat hold on those outputs is at least
  +86 ps.  The views' clock-to-output tables are taken at the late arrival
  (``flow/gme_tile/tile.mk``), which is the likely reason why a tile's
  scan outputs read later in the views than in flat timing at FF; this was
  not traced.

Earlier run M1 (commit 373b070)
-------------------------------

``make signoff`` ran from a fresh clone of commit 373b070, with an empty
HOME and its own build folder, and ended after 7,358 s::

    === signoff-build FAILED      (the top's global routing was terminated)
    === signoff-tile FAILED       SIGNOFF FAIL gme_tile: 24 passed; failed: structure, electrical, record
    === signoff-top FAILED        SIGNOFF FAIL gme_top: no final database
    === targets-tile              targets tile: 0 failed
    === targets-top FAILED        no final database of gme_top
    === hierarchy FAILED          missing input HIERARCHY_DB: build/gme_top/6_final.odb
    === fourstate                 FOURSTATE PASS
    === scan-shift-tile           4 chains, SCAN SHIFT PASS
    === scan-shift-top FAILED     no final database of gme_top
    signoff: 3 passed, 6 failed

The tile was rebuilt from synthesis to GDS and judged.  Its three misses are
the ones found in the working build at the same commit: test_mode, which the
tile does not read (now listed with its reason in the tile's configuration),
the slew of one register net (open, in ``signoff/pending``), and the missing
row in ``runs/signoff.csv`` (recorded since).  Against the working build of
the same commit, the clean tile had the same cells and cell area
(4,334.53 um2), while detailed routing came out slightly different: 165,356
against 165,321 um of wire, setup at SS +3.8 against +4.4 ps, hold at FF +3.2
against +3.3 ps.

The top was not finished.  Its global routing was stopped by a process kill
meant for a run of the working build, which matched the clean run's process
too, so every later step found no final top.  The run was not repeated before
this record: it takes about two hours.  The top's results come from the
working build (run U1, ``runs/top_route.rst``).
