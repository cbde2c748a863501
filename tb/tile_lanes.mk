# the tile bench at the lane counts below 8 that the Tile interface allows;
# the sign-off runs build the tile at its default of 8
TILE_LANES_DIR := $(BUILD)/tile_lanes
TILE_LANES_TB := tb/gme_tile_lanes_tb.sv
TILE_LANES_COUNTS := 6 7
TILE_LANES_BAD_PATCH := tests/cases/own/tile_lanes_bad.patch

.PHONY: tile-bench-lanes tile-bench-lanes-bad

# $(call tile_lanes_build,FOLDER,LANES,RTL)
define tile_lanes_build
	@test -n "$(FLOW_HOME)" || { echo "FLOW_HOME is not set"; exit 1; }
	mkdir -p $(1)
	verilator --binary --timing -j 4 --timescale 1ns/1ps --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
	  -GLANES=$(2) --top-module gme_tile_lanes_tb -Mdir $(1)/obj -o gme_tile_lanes_tb $(3) $(TILE_LANES_TB) \
	  -v $(TILE_BENCH_ICG) > $(1)/build.log 2>&1 \
	  || { tail -40 $(1)/build.log; exit 1; }
endef

# $(call tile_lanes_runs,FOLDER): each run a line, status 1 when one fails
define tile_lanes_runs
	@failed=0; \
	for run in $(TILE_BENCH_RUNS); do \
	  log=$(1)/$$run.log; \
	  timeout 60 $(1)/obj/gme_tile_lanes_tb +verilator+seed+$(TILE_BENCH_SEED) +verilator+rand+reset+2 \
	    +test=$$run +period_ns=$(TILE_BENCH_PERIOD_NS) > $$log 2>&1; \
	  if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then verdict=pass; \
	  else verdict=FAIL; failed=1; fi; \
	  echo "$$verdict $$(grep -m 1 '^SUMMARY' $$log | cut -d' ' -f2-)"; \
	  grep -m 5 'BENCH FAIL' $$log | cut -c 1-300; \
	done; \
	exit $$failed
endef

$(TILE_LANES_DIR)/%/obj/gme_tile_lanes_tb: $(TILE_BENCH_RTL) $(TILE_LANES_TB)
	$(call tile_lanes_build,$(TILE_LANES_DIR)/$*,$*,$(TILE_BENCH_RTL))

tile-bench-lanes-%: $(TILE_LANES_DIR)/%/obj/gme_tile_lanes_tb
	$(call tile_lanes_runs,$(TILE_LANES_DIR)/$*)

tile-bench-lanes:
	@failed=0; \
	for lanes in $(TILE_LANES_COUNTS); do \
	  $(MAKE) --no-print-directory tile-bench-lanes-$$lanes || failed=1; \
	done; \
	exit $$failed

# At 6 lanes, with one line of the split job control changed so that the step
# completing layer 2 of an MF job is not marked last, the mf run must end in
# a chain_out mismatch.
.PRECIOUS: $(TILE_LANES_DIR)/%/obj/gme_tile_lanes_tb

TILE_LANES_BAD := $(TILE_LANES_DIR)/bad
$(TILE_LANES_BAD)/obj/gme_tile_lanes_tb: $(TILE_BENCH_RTL) $(TILE_LANES_TB) $(TILE_LANES_BAD_PATCH)
	rm -rf $(TILE_LANES_BAD)
	mkdir -p $(TILE_LANES_BAD)/src
	cp --parents $(TILE_BENCH_RTL) $(TILE_LANES_BAD)/src
	patch -p1 -d $(TILE_LANES_BAD)/src < $(TILE_LANES_BAD_PATCH)
	$(call tile_lanes_build,$(TILE_LANES_BAD),6,$(addprefix $(TILE_LANES_BAD)/src/,$(TILE_BENCH_RTL)))

tile-bench-lanes-bad: $(TILE_LANES_BAD)/obj/gme_tile_lanes_tb
	! $(MAKE) --no-print-directory tile-lanes-bad-runs
	grep -q '^BENCH FAIL mf: edge [0-9]*: chain_out ' $(TILE_LANES_BAD)/mf.log

.PHONY: tile-lanes-bad-runs
tile-lanes-bad-runs:
	$(call tile_lanes_runs,$(TILE_LANES_BAD))
