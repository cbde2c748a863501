TRIAL := build/gme_top_trial
TRIAL_OPENROAD := openroad -exit -no_init -threads 8
TRIAL_SCRIPTS := flow/gme_top/repair_trial
TRIAL_LIMIT := 2

# A routed top and the views and clock figures of its tile, by default those
# of this checkout. They are copied into the trial's folder before any
# session reads them.
TRIAL_SOURCE ?= build
TRIAL_ROUTED ?= $(TRIAL_SOURCE)/gme_top/6_2_route.odb
TRIAL_TILE_LIB_SS ?= $(TRIAL_SOURCE)/gme_tile/views/gme_tile_ss.lib
TRIAL_TILE_LIB_FF ?= $(TRIAL_SOURCE)/gme_tile/views/gme_tile_ff.lib
TRIAL_TILE_CLOCK_REPORT_SS ?= $(TRIAL_SOURCE)/gme_tile/6_final_clock_pin_ss.rpt
TRIAL_TILE_CLOCK_REPORT_FF ?= $(TRIAL_SOURCE)/gme_tile/6_final_clock_pin_ff.rpt
TRIAL_FLOW_ECO ?= $(TRIAL_SOURCE)/gme_top/6_3_eco.odb

# Nets whose wires the route session removes before it starts, as release
# 1.1's ECO route did after a stop on DRT-1231. It stays empty until such a
# stop has been examined (top-repair-trial-base-route).
TRIAL_NO_ACCESS ?=

TRIAL_INPUTS := $(TRIAL)/inputs
TRIAL_ENV = FLOW_HOME=$(FLOW_HOME) TRIAL_DIR=$(TRIAL) DONT_USE_CELLS="$(TOP_DONT_USE)" \
            TILE_LIB_SS=$(TRIAL_INPUTS)/gme_tile_ss.lib TILE_LIB_FF=$(TRIAL_INPUTS)/gme_tile_ff.lib \
            TILE_CLOCK_SS="$(call top_tile_clock,$(TRIAL_INPUTS)/clock_pin_ss.rpt)" \
            TILE_CLOCK_FF="$(call top_tile_clock,$(TRIAL_INPUTS)/clock_pin_ff.rpt)" \
            TRIAL_NO_ACCESS="$(TRIAL_NO_ACCESS)" QT_QPA_PLATFORM=offscreen
TRIAL_COMMON := $(TRIAL_SCRIPTS)/reroute.tcl $(TOP_COMMON) $(TOP_SDC)

# one OpenROAD session, its time and status kept in sessions.txt
trial_session = start=$$(date +%s); $(3) $(TRIAL_ENV) $(TRIAL_OPENROAD) -log $(TRIAL)/$(1).log $(TRIAL_SCRIPTS)/$(2); \
                status=$$?; echo "$(1) $$(( $$(date +%s) - start )) s, status $$status" >> $(TRIAL)/sessions.txt

.PHONY: top-repair-trial top-repair-trial-flow top-repair-trial-base-route

top-repair-trial: $(TRIAL)/trial.rpt
	cat $<
	grep -q '^repair trial PASS' $<

$(TRIAL_INPUTS)/ready: $(TRIAL_ROUTED) $(TRIAL_TILE_LIB_SS) $(TRIAL_TILE_LIB_FF) $(TRIAL_TILE_CLOCK_REPORT_SS) \
                       $(TRIAL_TILE_CLOCK_REPORT_FF)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp $(TRIAL_ROUTED) $(@D)/6_2_route.odb
	cp $(TRIAL_TILE_LIB_SS) $(@D)/gme_tile_ss.lib
	cp $(TRIAL_TILE_LIB_FF) $(@D)/gme_tile_ff.lib
	cp $(TRIAL_TILE_CLOCK_REPORT_SS) $(@D)/clock_pin_ss.rpt
	cp $(TRIAL_TILE_CLOCK_REPORT_FF) $(@D)/clock_pin_ff.rpt
	sha256sum $(TRIAL_ROUTED) $(TRIAL_TILE_LIB_SS) $(TRIAL_TILE_LIB_FF) $(TRIAL_TILE_CLOCK_REPORT_SS) \
	  $(TRIAL_TILE_CLOCK_REPORT_FF) > $(@D)/sources.txt
	touch $@

# The repair stage's repair in a session that is thrown away: it writes the
# change list and no database.
$(TRIAL)/1_changes.txt: $(TRIAL_INPUTS)/ready $(TRIAL_SCRIPTS)/repair.tcl $(TRIAL_COMMON) $(TOP_CLOCK_BALANCE)
	rm -f $@ $(TRIAL)/sessions.txt
	$(call trial_session,1_repair,repair.tcl); exit $$status

# The change list on the routed top, and the changed nets routed globally
$(TRIAL)/2_route_groute.odb: $(TRIAL)/1_changes.txt $(TRIAL_SCRIPTS)/patch.tcl $(TRIAL_COMMON)
	rm -f $@
	$(call trial_session,2_patch,patch.tcl); exit $$status
$(TRIAL)/2_route_nets.txt $(TRIAL)/2_route_signatures.txt: $(TRIAL)/2_route_groute.odb

$(TRIAL)/stamps/no_access: FORCE
	@mkdir -p $(@D)
	@echo "$(TRIAL_NO_ACCESS)" | cmp -s - $@ || echo "$(TRIAL_NO_ACCESS)" > $@

# detailed routing in a session that runs no repair command
$(TRIAL)/3_route.odb: $(TRIAL)/2_route_groute.odb $(TRIAL)/2_route_nets.txt $(TRIAL)/stamps/no_access \
                      $(TRIAL_SCRIPTS)/droute.tcl $(TRIAL_SCRIPTS)/reroute.tcl flow/gme_top/settings.tcl
	rm -f $@ $(TRIAL)/3_route_drc.rpt*
	$(call trial_session,3_route,droute.tcl); \
	if [ $$status -eq 3 ]; then \
	  echo "detailed routing stopped on DRT-1231 at:"; cat $(TRIAL)/3_route_no_access.txt; \
	  echo "examine it on the routed top first (make top-repair-trial-base-route)"; \
	fi; exit $$status

# The base is the routed top with the repair session's clock tree swaps
# only. It is timed after the route, which names the nets that it gave new
# wires.
$(TRIAL)/0_base.arrivals: $(TRIAL_INPUTS)/ready $(TRIAL)/1_changes.txt $(TRIAL)/2_route_nets.txt $(TRIAL)/3_route.odb \
                          $(TRIAL_SCRIPTS)/figures.tcl $(TRIAL_COMMON)
	rm -f $@
	$(call trial_session,0_base,figures.tcl,TRIAL_FIGURES_DB=$(TRIAL_INPUTS)/6_2_route.odb \
	  TRIAL_FIGURES_NAME=$(TRIAL)/0_base TRIAL_FIGURES_CLOCK=1 TRIAL_FIGURES_PATHS=); exit $$status

$(TRIAL)/4_routed.arrivals: $(TRIAL)/3_route.odb $(TRIAL)/0_base.arrivals $(TRIAL_SCRIPTS)/figures.tcl $(TRIAL_COMMON)
	rm -f $@
	$(call trial_session,4_routed,figures.tcl,TRIAL_FIGURES_DB=$(TRIAL)/3_route.odb \
	  TRIAL_FIGURES_NAME=$(TRIAL)/4_routed TRIAL_FIGURES_CLOCK=0 TRIAL_FIGURES_PATHS=$(TRIAL)/0_base.arrivals); exit $$status

$(TRIAL)/trial.rpt: $(TRIAL)/0_base.arrivals $(TRIAL)/4_routed.arrivals $(TRIAL_SCRIPTS)/compare.tcl
	tclsh $(TRIAL_SCRIPTS)/compare.tcl $(TRIAL)/0_base.arrivals $(TRIAL)/4_routed.arrivals $(TRIAL)/5_arrivals.rpt $(TRIAL_LIMIT)
	for part in inputs/sources.txt 1_repair.rpt 2_patch.rpt 3_route.rpt 0_base.rpt 4_routed.rpt 5_arrivals.rpt sessions.txt; do \
	  echo "== $$part"; cat $(TRIAL)/$$part; \
	done > $@.new
	violations=$$(sed -n 's/^router violations //p' $(TRIAL)/3_route.rpt); \
	unrouted=$$(sed -n 's/^unrouted nets //p' $(TRIAL)/3_route.rpt); \
	if [ "$$violations" = 0 ] && [ "$$unrouted" = 0 ] && grep -q '^arrival figure PASS' $(TRIAL)/5_arrivals.rpt; \
	then verdict=PASS; else verdict=FAIL; fi; \
	echo "repair trial $$verdict: router violations $$violations, unrouted nets $$unrouted, $$(grep '^arrival figure' $(TRIAL)/5_arrivals.rpt)" >> $@.new
	mv $@.new $@

# The repair stage's own result on the same routed top (6_3_eco.odb, the
# whole top routed again), timed and compared with the same base and the
# trial's changed cells and nets.
top-repair-trial-flow: $(TRIAL)/0_base.arrivals $(TRIAL_FLOW_ECO)
	cp $(TRIAL_FLOW_ECO) $(TRIAL_INPUTS)/6_3_eco.odb
	$(call trial_session,6_flow,figures.tcl,TRIAL_FIGURES_DB=$(TRIAL_INPUTS)/6_3_eco.odb \
	  TRIAL_FIGURES_NAME=$(TRIAL)/6_flow TRIAL_FIGURES_CLOCK=0 TRIAL_FIGURES_PATHS=$(TRIAL)/0_base.arrivals); exit $$status
	tclsh $(TRIAL_SCRIPTS)/compare.tcl $(TRIAL)/0_base.arrivals $(TRIAL)/6_flow.arrivals $(TRIAL)/6_flow_arrivals.rpt $(TRIAL_LIMIT)
	cat $(TRIAL)/6_flow.rpt $(TRIAL)/6_flow_arrivals.rpt

# one pass of detailed routing on the copy of the routed top, nothing changed
top-repair-trial-base-route: $(TRIAL_INPUTS)/ready
	$(call trial_session,base_route,base_route.tcl); exit $$status
	cat $(TRIAL)/base_route.rpt
