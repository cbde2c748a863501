POWER := $(OWN)/power
POWER_TILE_DB ?= $(OWN_TILE_DB)
POWER_TOP_DB ?= $(OWN_TOP_DB)
POWER_TILE_SPEF ?= build/gme_tile/views/gme_tile_tt.spef
POWER_TOP_SPEF ?=
POWER_TILE_LIB ?= build/gme_tile/views/gme_tile_tt.lib
POWER_OPENROAD := POWER_CLOCK_PORT=core_clk openroad -exit -no_init -no_splash -threads 3
POWER_VERILATOR := verilator --binary --timing -j 3 --trace-saif --trace-underscore --timescale 1ns/1ps \
  --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-UNOPTFLAT \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --top-module gme_top_tb
POWER_RUN := +verilator+seed+$(BENCH_SEED) +test=workload +period_ns=$(BENCH_PERIOD_NS)
POWER_KIT_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM
POWER_COPIES := 0 1 2 3 4 5 6 7
POWER_SIMULATION := tb/gme_top_tb.sv signoff/own/power_dump.sv $(POWER)/cells.v $(BENCH_DIR)/fakeram_256x64.v

.PHONY: power-copies power-breakdown power-copies-bad

$(POWER)/cells.v: signoff/own/power_cells.py
	@test -n "$(FLOW_HOME)" || { echo "FLOW_HOME is not set"; exit 1; }
	mkdir -p $(@D)
	python3 $< $@ $(foreach flavour,RVT LVT SLVT,$(wildcard $(POWER_KIT_LIBS)/asap7sc7p5t_*_$(flavour)_TT_nldm_2*.lib*))

# netlists written from the databases, so that every name matches them
$(POWER)/netlists/tile.v: signoff/own/power_netlist.tcl $(wildcard $(POWER_TILE_DB))
	@test -f "$(POWER_TILE_DB)" || { echo "POWER FAIL: no database of gme_tile"; exit 1; }
	mkdir -p $(@D)
	POWER_DB=$(POWER_TILE_DB) POWER_NETLIST_OUT=$@ $(POWER_OPENROAD) $< > $(@D)/tile.log 2>&1 || { tail -n 20 $(@D)/tile.log; exit 1; }

$(POWER)/netlists/top.v: signoff/own/power_netlist.tcl $(wildcard $(POWER_TOP_DB))
	@test -f "$(POWER_TOP_DB)" || { echo "POWER FAIL: no database of gme_top"; exit 1; }
	mkdir -p $(@D)
	POWER_DB=$(POWER_TOP_DB) POWER_NETLIST_OUT=$@ $(POWER_OPENROAD) $< > $(@D)/top.log 2>&1 || { tail -n 20 $(@D)/top.log; exit 1; }

# The top's netlist over eight copies of the tile's, in one model, so that
# the tiles and the top's own cells take their activity from one run. The
# model takes about 11 minutes to build on 3 threads.
$(POWER)/workload/obj/bench: $(POWER)/netlists/top.v $(POWER)/netlists/tile.v $(POWER_SIMULATION)
	rm -rf $(@D)
	mkdir -p $(@D)
	$(POWER_VERILATOR) -Mdir $(@D) -o bench $^ > $(POWER)/workload/build.log 2>&1 \
	  || { tail -n 30 $(POWER)/workload/build.log; exit 1; }

# the workload run as sign-off's activity run makes it
$(POWER)/workload/workload.saif: $(POWER)/workload/obj/bench
	rm -f $@
	$< $(POWER_RUN) +saif=$@ > $(@D)/workload.log 2>&1; \
	  grep -q '^BENCH PASS' $(@D)/workload.log || { tail -n 20 $(@D)/workload.log; exit 1; }
	grep '^SUMMARY\|^FIGURE' $(@D)/workload.log

$(POWER)/tile/tile_0.tcl: $(POWER)/workload/workload.saif signoff/own/power_saif.py
	mkdir -p $(@D) $(POWER)/top
	python3 signoff/own/power_saif.py $< 'gme_top_tb/dut=$(POWER)/top/top.tcl' \
	  $(foreach copy,$(POWER_COPIES),'gme_top_tb/dut/tiles[$(copy)].tile_instance=$(@D)/tile_$(copy).tcl')

$(POWER)/top/top.tcl: $(POWER)/tile/tile_0.tcl

# $(call power_session,folder,database,parasitics,SDC,extra libraries,copies)
define power_session
	rm -f $(1)/*.instances.tsv $(1)/*.summary
	POWER_DB=$(2) POWER_SPEF=$(3) POWER_SDC=$(4) POWER_LIBS="$(5)" POWER_OUT=$(1) POWER_PERIOD_NS=$(BENCH_PERIOD_NS) \
	  POWER_ACTIVITY="$(6)" $(foreach copy,$(6),POWER_ACTIVITY_FILE_$(copy)=$(1)/$(copy).tcl) \
	  $(POWER_OPENROAD) signoff/own/power.tcl > $(1)/power.log 2>&1 \
	  || { grep -v STA-1212 $(1)/power.log | tail -n 20; exit 1; }
	grep '^annotated\|^clock network\|^parasitics' $(1)/power.log
endef

$(POWER)/tile/tile_0.summary: $(POWER)/tile/tile_0.tcl signoff/own/power.tcl $(wildcard $(POWER_TILE_DB) $(POWER_TILE_SPEF))
	$(call power_session,$(@D),$(POWER_TILE_DB),$(POWER_TILE_SPEF),constraints/gme_tile/func.sdc,,$(addprefix tile_,$(POWER_COPIES)))

$(POWER)/top/top.summary: $(POWER)/top/top.tcl signoff/own/power.tcl $(wildcard $(POWER_TOP_DB) $(POWER_TOP_SPEF) $(POWER_TILE_LIB))
	$(call power_session,$(@D),$(POWER_TOP_DB),$(POWER_TOP_SPEF),constraints/gme_top/func.sdc,$(POWER_KIT_LIBS)/fakeram_256x64.lib $(POWER_TILE_LIB),top)

power-copies: $(POWER)/tile/tile_0.summary
	python3 signoff/own/power_report.py --folder $(POWER)/tile --level tile --copies $(addprefix tile_,$(POWER_COPIES))

power-breakdown: $(POWER)/tile/tile_0.summary $(POWER)/top/top.summary
	python3 signoff/own/power_report.py --folder $(POWER)/tile --level tile --copies $(addprefix tile_,$(POWER_COPIES)) --breakdown
	python3 signoff/own/power_report.py --folder $(POWER)/top --level top --copies top --breakdown

# A hand-written block whose trace covers its flops alone must fail on the
# annotated share, and a missing database must stop the session.
POWER_BAD := $(POWER)/bad
power-copies-bad:
	rm -rf $(POWER_BAD)
	mkdir -p $(POWER_BAD)
	python3 signoff/own/power_saif.py tests/cases/own/power_bad.saif 'power_bad_tb/block=$(POWER_BAD)/block.tcl'
	POWER_NETLIST=tests/cases/own/power_bad.v POWER_TOP=power_bad POWER_SDC=tests/cases/own/power_bad.sdc POWER_LIBS= \
	  POWER_OUT=$(POWER_BAD) POWER_PERIOD_NS=1 POWER_ACTIVITY=block POWER_ACTIVITY_FILE_block=$(POWER_BAD)/block.tcl \
	  POWER_CLOCK_PORT=core_clk sta -no_init -exit -threads 1 signoff/own/power.tcl > $(POWER_BAD)/power.log 2>&1 || { tail -n 20 $(POWER_BAD)/power.log; exit 1; }
	! python3 signoff/own/power_report.py --folder $(POWER_BAD) --level tile --copies block > $(POWER_BAD)/report.log
	cat $(POWER_BAD)/report.log
	grep -q '^POWER FAIL: annotated share below 95 % on block$$' $(POWER_BAD)/report.log
	! POWER_DB=$(POWER_BAD)/missing.odb POWER_SPEF= POWER_SDC=tests/cases/own/power_bad.sdc POWER_LIBS= \
	  POWER_OUT=$(POWER_BAD) POWER_PERIOD_NS=1 POWER_ACTIVITY= \
	  $(POWER_OPENROAD) signoff/own/power.tcl > $(POWER_BAD)/missing.log 2>&1
	grep 'POWER_DB: no readable file' $(POWER_BAD)/missing.log
