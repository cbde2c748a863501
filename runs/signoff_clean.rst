Sign-off from a clean checkout
==============================

``make signoff`` ran once from a fresh clone of commit 373b070, with an empty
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
