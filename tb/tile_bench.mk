TILE_BENCH_DIR := $(BUILD)/tile_bench
TILE_BENCH_RTL := rtl/lib/gme_clock_gate.sv $(sort $(wildcard rtl/tile/*.sv))
TILE_BENCH_TB := tb/gme_tile_tb.sv
TILE_BENCH_RUNS := mf gram mixed regfile reset extremes
TILE_BENCH_PERIOD_NS := 1
TILE_BENCH_SEED ?= 1
TILE_BENCH_ICG := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: tile-bench tile-bench-build

$(TILE_BENCH_DIR)/obj/gme_tile_tb: $(TILE_BENCH_RTL) $(TILE_BENCH_TB)
	@test -n "$(FLOW_HOME)" || { echo "FLOW_HOME is not set"; exit 1; }
	mkdir -p $(TILE_BENCH_DIR)
	verilator --binary --timing -j 4 --timescale 1ns/1ps --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
	  --top-module gme_tile_tb -Mdir $(TILE_BENCH_DIR)/obj -o gme_tile_tb $(TILE_BENCH_RTL) $(TILE_BENCH_TB) \
	  -v $(TILE_BENCH_ICG) > $(TILE_BENCH_DIR)/build.log 2>&1 \
	  || { tail -40 $(TILE_BENCH_DIR)/build.log; exit 1; }

tile-bench-build: $(TILE_BENCH_DIR)/obj/gme_tile_tb

# Verilator ends every run with its own report lines, which begin with "- "
tile-bench: tile-bench-build
	@failed=0; \
	for run in $(TILE_BENCH_RUNS); do \
	  log=$(TILE_BENCH_DIR)/$$run.log; \
	  start=$$(date +%s.%N); \
	  timeout 60 $(TILE_BENCH_DIR)/obj/gme_tile_tb +verilator+seed+$(TILE_BENCH_SEED) +verilator+rand+reset+2 +test=$$run +period_ns=$(TILE_BENCH_PERIOD_NS) > $$log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then verdict=pass; \
	  else verdict=FAIL; failed=1; fi; \
	  printf '%-10s %-5s %6.2f s  %s\n' $$run $$verdict $$seconds "$$(grep -m 1 '^SUMMARY' $$log | cut -d' ' -f3-)"; \
	  grep -m 5 'BENCH FAIL' $$log | cut -c 1-300; \
	done; \
	exit $$failed
