Placed-tile checks in CI
========================

CI takes the tile through placement and holds the result to its floorplan,
scan and constraint targets (``make ci``, steps ci-tile-place and
ci-floorplan).  The first run of the placed-tile check on 5_place.odb
stopped on supply pins::

    FAIL load_slew2295/VDD has no supply net
    FAIL load_slew2295/VSS has no supply net
    ...

1,246 supply pins of 623 buffers that repair_design and repair_timing had
added after the power grid stage were on no net, since global connection ran
only in the grid stage.  The placement stage now runs ``global_connect`` before
it writes the database, and the check passes on a fresh placement
(``placed checks pass on build/gme_tile/5_place.odb``).  The check also fails,
as it must, on a constraints file with no clock and a port name that matches
nothing (tests/cases/tile_sdc_bad.sdc).

A whole ``.ci/run`` from a fresh clone, with an empty HOME, on the machine
while two other flows were running, gave::

    ci: 9 passed, 0 failed

in about 25 minutes, most of it the tile's synthesis and placement and the
mutant runs at both levels.

At commit fcd0e12, which adds the GDS kit-cell check's failing input
(``make top-tile-cells-bad``) to the failing-input group, ``.ci/run`` from a
fresh clone with an empty HOME gave::

    ci: 10 passed, 0 failed
    real 19m32.006s

while the top's detailed routing ran beside it on six threads.

At commit f79a77a, which adds the top's tile-pin spread check and its
failing input (``make targets-top-bad``, 76.6 ps against 15 ps) to the
failing-input group, ``.ci/run`` from a fresh clone with an empty HOME
gave::

    ci: 10 passed, 0 failed
    real 19m35.673s

while the top's repair stage and two project checks ran beside it.

At commit bf5360a, with the top's hold stage and the lane order of
``make signoff`` in the make files, ``.ci/run`` from a fresh clone with an
empty HOME gave::

    ci: 10 passed, 0 failed
    real 18m6.394s
