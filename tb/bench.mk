BENCH_DIR := $(BUILD)/bench
BENCH_RTL := $(if $(wildcard design.json),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'),$(sort $(wildcard rtl/lib/*.sv rtl/tile/*.sv rtl/top/*.sv)))
BENCH_TB := tb/gme_top_tb.sv
BENCH_RUNS := workload backpressure config late reset framing slot slot_resync extremes errors saturation reset_pulse
BENCH_PERIOD_NS := 1
BENCH_SEED ?= 1
BENCH_KIT := $(FLOW_HOME)/platforms/asap7/verilog
BENCH_ICG := $(BENCH_KIT)/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: bench bench-build model-test cases

# the kit's fakeram_256x64 ORs each write into the old word, so the bench
# simulates a run-time copy that writes the word as given
$(BENCH_DIR)/fakeram_256x64.v: $(BENCH_KIT)/fakeram_256x64.v
	@test -n "$(FLOW_HOME)" || { echo "FLOW_HOME is not set"; exit 1; }
	mkdir -p $(BENCH_DIR)
	sed 's/(wd_in) | (mem\[addr_in\])/wd_in/' $< > $@
	grep -q 'mem\[addr_in\] <= wd_in;' $@

$(BENCH_DIR)/obj/gme_top_tb: $(BENCH_RTL) $(BENCH_TB) $(BENCH_DIR)/fakeram_256x64.v
	verilator --binary --timing -j 4 --timescale 1ns/1ps --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
	  --top-module gme_top_tb -Mdir $(BENCH_DIR)/obj -o gme_top_tb $(BENCH_RTL) $(BENCH_TB) \
	  -v $(BENCH_DIR)/fakeram_256x64.v -v $(BENCH_ICG) > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -40 $(BENCH_DIR)/build.log; exit 1; }

bench-build: $(BENCH_DIR)/obj/gme_top_tb

# Verilator ends every run with its own report lines, which begin with "- "
bench: bench-build
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_DIR)/$$run.log; \
	  start=$$(date +%s.%N); \
	  timeout 120 $(BENCH_DIR)/obj/gme_top_tb +verilator+seed+$(BENCH_SEED) +verilator+rand+reset+2 +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then verdict=pass; \
	  else verdict=FAIL; failed=1; fi; \
	  printf '%-14s %-5s %6.2f s  %s\n' $$run $$verdict $$seconds "$$(grep -m 1 '^SUMMARY' $$log | cut -d' ' -f3-)"; \
	  grep -m 3 'BENCH FAIL' $$log | cut -c 1-300; \
	done; \
	grep -h '^FIGURE\|^workload ratio' $(BENCH_DIR)/workload.log; \
	exit $$failed

model-test:
	python3 -m pytest -q model/tests

cases:
	python3 model/make_cases.py
