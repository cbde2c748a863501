# Junco-GME build and sign-off
#
# make ci         what CI runs after installing its packages (.ci/run)
# make signoff    every level from a clean checkout to GDS, then sign-off

SHELL := /bin/bash
.DEFAULT_GOAL := help
BUILD := build
export BUILD

-include flow/gme_tile/tile.mk
-include flow/gme_top/top.mk
-include flow/gme_top/repair_trial/trial.mk
-include tb/bench.mk
-include tb/tile_bench.mk
-include tb/tile_lanes.mk
-include signoff/own/own.mk
-include signoff/own/hierarchy.mk
-include signoff/own/power.mk
-include flow/handoff.mk

.PHONY: help

help:
	@echo "targets: ci signoff tile-place top-place bench tile-bench tile-bench-lanes model-test"
	@echo "after make signoff, make handoff copies the hand-off views to build/handoff"

# continuous integration: model tests, bench, coverage and mutants through
# sign-off at both levels, the tile bench at 6 and 7 lanes, the four-state
# run, the tile placed and held to its floorplan, and early sign-off at both
# levels
CI_STEPS := ci-model ci-function-top ci-function-tile ci-tile-lanes ci-fourstate ci-tile-place ci-floorplan \
            ci-targets ci-own-bad ci-early-tile ci-early-top

.PHONY: ci $(CI_STEPS)

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed+1)); \
	  else failed=$$((failed+1)); echo "=== $$step FAILED"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Sign-off from a clean checkout: both levels to GDS, the tile's hand-off
# views, `signoff run` on each level, then the project's own checks on the
# final databases. The tile's sign-off runs while the top is built, since the
# top's check of its levels reads the tile's finished run. After the build,
# the checks run in four lanes side by side (each lane's steps one after
# another), since the longest of them, the top's sign-off, the hierarchy
# comparison and the top's scan shift, take 35 to 70 minutes each. Every step
# runs and the summary counts the failures.
SIGNOFF_LANES := signoff-top hierarchy scan-shift-top \
                 targets-tile,targets-top,fourstate,scan-shift-tile
comma := ,
SIGNOFF_STEPS := signoff-build-tile-cts signoff-build-tile signoff-build-top-place signoff-tile signoff-build-top \
                 $(subst $(comma), ,$(SIGNOFF_LANES))
SIGNOFF_LOG := $(BUILD)/signoff_steps
SIGNOFF_DBS := OWN_TILE_DB=build/gme_tile/6_final.odb OWN_TOP_DB=build/gme_top/6_final.odb
SIGNOFF_STEP = $(MAKE) --no-print-directory $(1) $(SIGNOFF_DBS) > $(SIGNOFF_LOG)/$(1).log 2>&1; \
               echo $$? > $(SIGNOFF_LOG)/$(1).status

.PHONY: signoff $(addprefix signoff-,build-tile-cts build-tile build-top-place build-top tile top)

signoff:
	@mkdir -p $(SIGNOFF_LOG); rm -f $(SIGNOFF_LOG)/*.status; \
	echo "=== signoff-build-tile-cts"; \
	$(call SIGNOFF_STEP,signoff-build-tile-cts); \
	echo "=== signoff-build-tile, while signoff-build-top-place"; \
	( $(call SIGNOFF_STEP,signoff-build-top-place) ) & \
	$(call SIGNOFF_STEP,signoff-build-tile); \
	wait; \
	echo "=== signoff-tile, while signoff-build-top"; \
	( $(call SIGNOFF_STEP,signoff-tile) ) & \
	$(call SIGNOFF_STEP,signoff-build-top); \
	wait; \
	echo "=== checks in lanes: $(SIGNOFF_LANES)"; \
	for lane in $(SIGNOFF_LANES); do \
	  ( for step in $$(echo $$lane | tr , ' '); do \
	      $(call SIGNOFF_STEP,$$step); \
	    done ) & \
	done; \
	wait; passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "=== $$step"; tail -n 25 $(SIGNOFF_LOG)/$$step.log; \
	  if test "$$(cat $(SIGNOFF_LOG)/$$step.status 2>/dev/null)" = 0; \
	  then passed=$$((passed+1)); else failed=$$((failed+1)); echo "=== $$step FAILED"; fi; \
	done; \
	echo "signoff: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The tile through its clock tree and the views of that stage. The top is
# then placed on those views while the tile is routed, and built on to the
# end on the final views. The cell models that several lanes' checks share
# are made before the lanes start.
signoff-build-tile-cts:
	$(MAKE) --no-print-directory -j6 tile-views-cts build/gme_tile/6_cts_func_ss.rpt

signoff-build-tile:
	$(MAKE) --no-print-directory -j6 tile-views tile-final tile-reports

signoff-build-top-place:
	$(MAKE) --no-print-directory top-place

signoff-build-top:
	$(MAKE) --no-print-directory top-final
	$(MAKE) --no-print-directory $(OWN)/cells/asap7_cells.v $(OWN)/fourstate/fakeram_256x64.v

# SIGNOFF_RUN_ARGS=--record makes the closing run write its figures to
# runs/signoff.csv; CI and working runs leave it empty.
SIGNOFF_RUN_ARGS ?=

signoff-tile:
	signoff run signoff/gme_tile.toml -j 4 $(SIGNOFF_RUN_ARGS)

signoff-top:
	signoff run signoff/gme_top.toml -j 6 $(SIGNOFF_RUN_ARGS)

ci-model:
	/usr/bin/python3 -m pytest -q model/tests

ci-function-top:
	signoff run signoff/gme_top.toml --only lock,design,bench,coverage,mutants

ci-function-tile:
	signoff run signoff/gme_tile.toml --only lock,design,bench,coverage,mutants

# the tile bench at the lane counts that the sign-off runs do not build, and
# on the input that must make it fail
ci-tile-lanes: tile-bench-lanes tile-bench-lanes-bad

ci-fourstate: fourstate fourstate-bad

ci-targets: tile-place targets-bad

# the project's other checks, each on the input that must make it fail
ci-own-bad: hierarchy-bad tile-views-merge-bad tile-views-agreement-bad scan-shift-bad top-tile-cells-bad targets-top-bad power-copies-bad

ci-tile-place: tile-place

ci-floorplan: tile-check-floorplan tile-check-floorplan-bad tile-check-placed tile-check-placed-bad

ci-early-tile: tile-place
	signoff run signoff/gme_tile.toml --early build/gme_tile/5_place.odb

# the top is synthesized and judged against the placed tile's views
CI_TILE_VIEWS := build/gme_tile/views_placed
ci-early-top:
	$(MAKE) --no-print-directory -j6 tile-views-placed
	$(MAKE) --no-print-directory top-synth TOP_EARLY_VIEWS=$(CI_TILE_VIEWS)
	signoff run signoff/gme_top.toml --early build/gme_top/1_synth.v -D tile_views=$(CI_TILE_VIEWS)
