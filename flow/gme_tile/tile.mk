TILE := build/gme_tile
TILE_OPENROAD := openroad -exit -no_init -threads 8
TILE_RTL := rtl/lib/gme_clock_gate.sv $(sort $(wildcard rtl/tile/*.sv))
TILE_SDC := constraints/gme_tile/flow.sdc
TILE_COMMON := flow/gme_tile/settings.tcl flow/gme_tile/libraries.tcl

# The platform sets DONT_USE_CELLS itself, so only the command line can add
# DFFHQx4, which has no scan twin, and SLVT. abc maps a third of the cells to
# SLVT when it may, over the limit of 28%, so SLVT is left to timing repair.
TILE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_SL

.PHONY: tile-synth tile-floorplan tile-pdn tile-scan tile-place tile-cts tile-global-route tile-route tile-final \
        tile-views tile-views-placed tile-views-cts tile-views-merge-bad tile-views-agreement-bad tile-reports tile-check-floorplan tile-check-floorplan-bad tile-early FORCE

tile-synth: $(TILE)/1_synth.odb
tile-floorplan: $(TILE)/2_floorplan.odb
tile-pdn: $(TILE)/3_pdn.odb
tile-scan: $(TILE)/4_scan.odb
tile-place: $(TILE)/5_place.odb
tile-cts: $(TILE)/6_cts.odb
tile-global-route: $(TILE)/7_1_global_route.odb
tile-route: $(TILE)/7_route.odb
tile-final: $(TILE)/6_final.odb $(TILE)/6_final.gds $(TILE)/6_final.png
tile-views: $(TILE)/views/gme_tile.lef $(TILE)/views/gme_tile_ss.lib \
            $(TILE)/views/gme_tile_tt.lib $(TILE)/views/gme_tile_ff.lib $(TILE)/views/agreement.rpt $(TILE)/6_final.gds

# A stage reruns when the content of one of its inputs changes: its stamp
# holds their hashes and is rewritten only when they differ. Each make writes
# its own temporary file, so that two makes at once leave the stamp alone.
$(TILE)/stamps/%.sha256: FORCE
	@mkdir -p $(@D)
	@new=$$(mktemp $@.XXXXXX); sha256sum $(filter-out FORCE,$^) > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

$(TILE)/stamps/synth.sha256: $(TILE_RTL) flow/gme_tile/config.mk $(TILE_SDC)
$(TILE)/stamps/floorplan.sha256: $(TILE)/1_synth.odb flow/gme_tile/floorplan.tcl $(TILE_COMMON)
$(TILE)/stamps/pdn.sha256: $(TILE)/2_floorplan.odb flow/gme_tile/pdn.tcl flow/gme_tile/settings.tcl
$(TILE)/stamps/scan.sha256: $(TILE)/3_pdn.odb flow/gme_tile/scan.tcl
$(TILE)/stamps/global_place.sha256: $(TILE)/4_scan.odb flow/gme_tile/global_place.tcl flow/gme_tile/libraries.tcl $(TILE_SDC)
$(TILE)/stamps/place.sha256: $(TILE)/5_1_global_place.odb flow/gme_tile/place.tcl flow/gme_tile/stitch.tcl \
                             flow/gme_tile/picture.py $(TILE_COMMON) $(TILE_SDC)
$(TILE)/stamps/cts.sha256: $(TILE)/5_place.odb flow/gme_tile/cts.tcl flow/gme_tile/restitch.tcl \
                           $(TILE_COMMON) $(TILE_SDC) constraints/gme_tile/func.sdc
$(TILE)/stamps/global_route.sha256: $(TILE)/6_cts.odb flow/gme_tile/route.tcl $(TILE_COMMON) $(TILE_SDC) constraints/gme_tile/func.sdc
$(TILE)/stamps/route.sha256: $(TILE)/7_1_global_route.odb flow/gme_tile/detail_route.tcl flow/gme_tile/settings.tcl
$(TILE)/stamps/final.sha256: $(TILE)/7_route.odb flow/gme_tile/finish.tcl flow/gme_tile/libraries.tcl
$(TILE)/stamps/stream.sha256: $(TILE)/6_final.def
$(TILE)/stamps/abstract.sha256: $(TILE)/6_final.odb flow/gme_tile/abstract.tcl
$(TILE)/stamps/timing_model.sha256: $(TILE)/6_final.odb flow/gme_tile/timing_model.tcl flow/gme_tile/libraries.tcl $(TILE_SDC)

# synthesis in ORFS, at the slow corner
$(TILE)/1_synth.odb: $(TILE)/stamps/synth.sha256
	rm -rf $(TILE)/orfs
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/gme_tile/config.mk) \
	  WORK_HOME=$(abspath $(TILE)/orfs) NUM_CORES=8 DONT_USE_CELLS="$(TILE_DONT_USE)" synth
	cp $(TILE)/orfs/results/asap7/gme_tile/base/1_2_yosys.v $(TILE)/1_synth.v
	cp $(TILE)/orfs/results/asap7/gme_tile/base/1_synth.odb $@
$(TILE)/1_synth.v: $(TILE)/1_synth.odb

# the team's own stages
$(TILE)/2_floorplan.odb: $(TILE)/stamps/floorplan.sha256
	$(TILE_OPENROAD) -log $(TILE)/2_floorplan.log flow/gme_tile/floorplan.tcl

$(TILE)/3_pdn.odb: $(TILE)/stamps/pdn.sha256
	$(TILE_OPENROAD) -log $(TILE)/3_pdn.log flow/gme_tile/pdn.tcl

$(TILE)/4_scan.odb: $(TILE)/stamps/scan.sha256
	$(TILE_OPENROAD) -log $(TILE)/4_scan.log flow/gme_tile/scan.tcl

$(TILE)/5_1_global_place.odb: $(TILE)/stamps/global_place.sha256
	$(TILE_OPENROAD) -log $(TILE)/5_1_global_place.log flow/gme_tile/global_place.tcl

$(TILE)/5_place.odb: $(TILE)/stamps/place.sha256
	$(TILE_OPENROAD) -log $(TILE)/5_place.log flow/gme_tile/place.tcl
	$(PYTHON_EXE) flow/gme_tile/picture.py $(TILE)/5_place.def $(TILE)/5_place.png

$(TILE)/6_cts.odb: $(TILE)/stamps/cts.sha256
	$(TILE_OPENROAD) -log $(TILE)/6_cts.log flow/gme_tile/cts.tcl

$(TILE)/7_1_global_route.odb: $(TILE)/stamps/global_route.sha256
	$(TILE_OPENROAD) -log $(TILE)/7_1_global_route.log flow/gme_tile/route.tcl

$(TILE)/7_route.odb: $(TILE)/stamps/route.sha256
	$(TILE_OPENROAD) -log $(TILE)/7_route.log flow/gme_tile/detail_route.tcl

# The final database, DEF, netlist and parasitics come from one session.
$(TILE)/6_final.odb: $(TILE)/stamps/final.sha256
	$(TILE_OPENROAD) -log $(TILE)/6_final.log flow/gme_tile/finish.tcl
$(TILE)/6_final.def $(TILE)/6_final.v $(TILE)/views/gme_tile_ss.spef $(TILE)/views/gme_tile_tt.spef \
$(TILE)/views/gme_tile_ff.spef: $(TILE)/6_final.odb

# GDS with the kit's cells as instances and the platform's layer map. The
# KLayout technology is a run-time copy whose LEF paths count from the DEF's
# folder, as the reader takes them.
TILE_KIT := $(FLOW_HOME)/platforms/asap7
$(TILE)/6_final.gds: $(TILE)/stamps/stream.sha256
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(TILE_KIT)/KLayout/asap7.lyt \
	  --output $(TILE)/klayout.lyt --reference-dir $(TILE) \
	  --lef-files $(TILE_KIT)/lef/asap7_tech_1x_201209.lef $(foreach flavour,L R SL,$(TILE_KIT)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
	klayout -zz -rd design_name=gme_tile -rd in_def=$(TILE)/6_final.def \
	  -rd in_files="$(foreach flavour,L R SL,$(TILE_KIT)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)" \
	  -rd seal_file= -rd out_file=$@ -rd tech_file=$(TILE)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(TILE)/6_final_stream.log 2>&1 || { tail -n 20 $(TILE)/6_final_stream.log; exit 1; }
	! grep -q ERROR $(TILE)/6_final_stream.log

$(TILE)/6_final.png: $(TILE)/6_final.def flow/gme_tile/picture.py
	$(PYTHON_EXE) flow/gme_tile/picture.py $< $@

# Timing and clock figures of a stage, one session for each mode and corner:
# $(TILE)/STAGE_MODE_CORNER.rpt
TILE_REPORTS := $(foreach stage,6_cts 6_final,$(foreach view,func_ss func_tt func_ff shift_ss shift_ff,$(TILE)/$(stage)_$(view).rpt))
TILE_CLOCK_PIN_REPORTS := $(TILE)/6_final_clock_pin_ss.rpt $(TILE)/6_final_clock_pin_ff.rpt
tile-reports: $(TILE_REPORTS) $(TILE_CLOCK_PIN_REPORTS)

$(TILE)/6_cts_%.rpt: $(TILE)/6_cts.odb flow/gme_tile/report.tcl
	REPORT_STAGE=6_cts REPORT_MODE=$(word 1,$(subst _, ,$*)) REPORT_CORNER=$(word 2,$(subst _, ,$*)) \
	  openroad -exit -no_init -threads 2 -log $(@:.rpt=.log) flow/gme_tile/report.tcl > /dev/null

$(TILE)/6_final_%.rpt: $(TILE)/6_final.odb flow/gme_tile/report.tcl
	REPORT_STAGE=6_final REPORT_MODE=$(word 1,$(subst _, ,$*)) REPORT_CORNER=$(word 2,$(subst _, ,$*)) \
	  openroad -exit -no_init -threads 2 -log $(@:.rpt=.log) flow/gme_tile/report.tcl > /dev/null

# Clock arrival at the flops from an undriven core_clk, as the views time the
# tile, at the transition that the top's pin buffers (one BUFx12f below each
# tile pin) give the pins: about 20 ps at SS and 12 ps at FF. The top's tree
# puts its registers inside that range, and the top's targets time each
# tile's flops at the same transitions.
TILE_CLOCK_PIN_TRANSITION_ss := 20
TILE_CLOCK_PIN_TRANSITION_ff := 12
$(TILE_CLOCK_PIN_REPORTS): $(TILE)/6_final_clock_pin_%.rpt: $(TILE)/6_final.odb $(TILE)/views/gme_tile_%.spef \
                           flow/gme_tile/clock_pin.tcl flow/gme_tile/libraries.tcl constraints/gme_tile/flow.sdc
	CLOCK_PIN_CORNER=$* CLOCK_PIN_TRANSITION=$(TILE_CLOCK_PIN_TRANSITION_$*) \
	  openroad -exit -no_init -threads 2 -log $(@:.rpt=.log) flow/gme_tile/clock_pin.tcl > /dev/null

# abstract and timing views for the top, one session a corner
$(TILE)/views/gme_tile.lef: $(TILE)/stamps/abstract.sha256
	mkdir -p $(@D)
	$(TILE_OPENROAD) -log $(TILE)/views/abstract.log flow/gme_tile/abstract.tcl

# Each corner's view is merged from scalar views written at several clock
# pin and input transitions (ps), so that its setup and hold checks are
# tables over both, and its clock-to-output arcs tables over the clock pin's.
# The points must span the slews at the tile pins in the top. The buffers
# that drive the tile clock pins give about 20 ps at SS and 12 ps at FF, so
# the clock axis starts at 10 ps, where a slew of 12 ps is interpolated
# rather than extrapolated. The scalar views are sessions of their own and
# may run in parallel.
TILE_VIEW_TRANSITIONS := 5 20 40 80 160 320
TILE_VIEW_CLOCK_TRANSITIONS := 10 20 50 100
TILE_VIEW_OPENROAD := openroad -exit -no_init -threads 1
TILE_VIEW_POINTS := $(foreach clock,$(TILE_VIEW_CLOCK_TRANSITIONS),$(foreach transition,$(TILE_VIEW_TRANSITIONS),c$(clock)_t$(transition)))
TILE_SCALAR_VIEWS = $(foreach corner,ss tt ff,$(foreach point,$(TILE_VIEW_POINTS),$(1)/gme_tile_$(corner)_$(point).lib))
TILE_MERGED_VIEWS = $(foreach corner,ss tt ff,$(1)/gme_tile_$(corner).lib)
TILE_VIEW_ENV = VIEW_CORNER=$(word 1,$(subst _, ,$*)) VIEW_CLOCK_TRANSITION=$(patsubst c%,%,$(word 2,$(subst _, ,$*))) \
                VIEW_TRANSITION=$(patsubst t%,%,$(word 3,$(subst _, ,$*)))
TILE_VIEW_MERGE = python3 flow/gme_tile/merge_views.py --output $@ \
                  $(foreach clock,$(TILE_VIEW_CLOCK_TRANSITIONS),$(foreach transition,$(TILE_VIEW_TRANSITIONS),\
                    --view $(clock) $(transition) $(@:.lib=_c$(clock)_t$(transition).lib)))
TILE_VIEW_INPUTS = $(foreach point,$(TILE_VIEW_POINTS),$(1)/gme_tile_%_$(point).lib) flow/gme_tile/merge_views.py

$(call TILE_SCALAR_VIEWS,$(TILE)/views): $(TILE)/views/gme_tile_%.lib: $(TILE)/stamps/timing_model.sha256
	mkdir -p $(@D)
	$(TILE_VIEW_ENV) $(TILE_VIEW_OPENROAD) -log $(@D)/timing_model_$*.log flow/gme_tile/timing_model.tcl

$(call TILE_MERGED_VIEWS,$(TILE)/views): $(TILE)/views/gme_tile_%.lib: $(call TILE_VIEW_INPUTS,$(TILE)/views)
	$(TILE_VIEW_MERGE)

# The views must agree with the black box of their stage's netlist: the same
# signal pins bit by bit with their directions, VDD and VSS as supplies in
# the LEF and as pg_pin groups in Liberty with every signal pin related to
# them, and a clock axis that starts at or below 10 ps. Views before routing
# take the synthesized netlist, whose ports the later stages keep.
TILE_VIEW_CLOCK_START := 10
TILE_VIEW_CHECK = VIEWS_CELL=$(1) VIEWS_BLACKBOX=$(2) VIEWS_LEF=$(3) VIEWS_LIBS="$(4)" \
                  VIEWS_CLOCK_START=$(TILE_VIEW_CLOCK_START) sta -no_init -exit -threads 1 flow/gme_tile/check_views.tcl
TILE_VIEW_AGREEMENT = $(call TILE_VIEW_CHECK,gme_tile,$(@D)/gme_tile_blackbox.v,$(@D)/gme_tile.lef,$(call TILE_MERGED_VIEWS,$(@D))) \
                        > $(@:.rpt=.log) 2>&1; status=$$?; \
                      grep '^views \|^  \|^VIEWS' $(@:.rpt=.log) || tail -n 20 $(@:.rpt=.log); \
                      test $$status -eq 0 && grep -q '^VIEWS PASS$$' $(@:.rpt=.log) && mv $(@:.rpt=.log) $@
TILE_VIEW_AGREEMENT_INPUTS = $(1)/gme_tile_blackbox.v $(1)/gme_tile.lef $(call TILE_MERGED_VIEWS,$(1)) flow/gme_tile/check_views.tcl

$(TILE)/views/gme_tile_blackbox.v: $(TILE)/6_final.v flow/gme_tile/port_declaration.tcl
	mkdir -p $(@D)
	tclsh flow/gme_tile/port_declaration.tcl $< gme_tile $@

$(TILE)/views/agreement.rpt: $(call TILE_VIEW_AGREEMENT_INPUTS,$(TILE)/views)
	$(TILE_VIEW_AGREEMENT)

# Views of the placed tile, for CI's early run of the top, which must not wait
# for the tile's clock tree and routing.
TILE_PLACED_VIEWS := $(TILE)/views_placed
tile-views-placed: $(TILE_PLACED_VIEWS)/gme_tile.lef $(foreach corner,ss tt ff,$(TILE_PLACED_VIEWS)/gme_tile_$(corner).lib) \
                   $(TILE_PLACED_VIEWS)/agreement.rpt

$(TILE)/stamps/views_placed.sha256: $(TILE)/5_place.odb flow/gme_tile/abstract.tcl flow/gme_tile/timing_model.tcl \
                                    flow/gme_tile/libraries.tcl $(TILE_SDC)

$(TILE_PLACED_VIEWS)/gme_tile.lef: $(TILE)/stamps/views_placed.sha256
	mkdir -p $(@D)
	VIEW_DB=$(TILE)/5_place.odb VIEW_DIR=$(@D) $(TILE_OPENROAD) -log $(@D)/abstract.log flow/gme_tile/abstract.tcl

$(call TILE_SCALAR_VIEWS,$(TILE_PLACED_VIEWS)): $(TILE_PLACED_VIEWS)/gme_tile_%.lib: $(TILE)/stamps/views_placed.sha256
	mkdir -p $(@D)
	$(TILE_VIEW_ENV) VIEW_DB=$(TILE)/5_place.odb VIEW_DIR=$(@D) \
	  $(TILE_VIEW_OPENROAD) -log $(@D)/timing_model_$*.log flow/gme_tile/timing_model.tcl

$(call TILE_MERGED_VIEWS,$(TILE_PLACED_VIEWS)): $(TILE_PLACED_VIEWS)/gme_tile_%.lib: $(call TILE_VIEW_INPUTS,$(TILE_PLACED_VIEWS))
	$(TILE_VIEW_MERGE)

$(TILE_PLACED_VIEWS)/gme_tile_blackbox.v: $(TILE)/1_synth.v flow/gme_tile/port_declaration.tcl
	mkdir -p $(@D)
	tclsh flow/gme_tile/port_declaration.tcl $< gme_tile $@

$(TILE_PLACED_VIEWS)/agreement.rpt: $(call TILE_VIEW_AGREEMENT_INPUTS,$(TILE_PLACED_VIEWS))
	$(TILE_VIEW_AGREEMENT)

# Views of the tile after its clock tree, on which the top is placed, so that
# it need not wait for the tile's routing. Views of the placed tile carry the
# unbuffered clock net's delay as clock insertion (1.4 ns at SS).
TILE_CTS_VIEWS := $(TILE)/views_cts
tile-views-cts: $(TILE_CTS_VIEWS)/gme_tile.lef $(foreach corner,ss tt ff,$(TILE_CTS_VIEWS)/gme_tile_$(corner).lib) \
                $(TILE_CTS_VIEWS)/agreement.rpt

$(TILE)/stamps/views_cts.sha256: $(TILE)/6_cts.odb flow/gme_tile/abstract.tcl flow/gme_tile/timing_model.tcl \
                                 flow/gme_tile/libraries.tcl $(TILE_SDC)

$(TILE_CTS_VIEWS)/gme_tile.lef: $(TILE)/stamps/views_cts.sha256
	mkdir -p $(@D)
	VIEW_DB=$(TILE)/6_cts.odb VIEW_DIR=$(@D) $(TILE_OPENROAD) -log $(@D)/abstract.log flow/gme_tile/abstract.tcl

$(call TILE_SCALAR_VIEWS,$(TILE_CTS_VIEWS)): $(TILE_CTS_VIEWS)/gme_tile_%.lib: $(TILE)/stamps/views_cts.sha256
	mkdir -p $(@D)
	$(TILE_VIEW_ENV) VIEW_DB=$(TILE)/6_cts.odb VIEW_CLOCK_TREE=1 VIEW_DIR=$(@D) \
	  $(TILE_VIEW_OPENROAD) -log $(@D)/timing_model_$*.log flow/gme_tile/timing_model.tcl

$(call TILE_MERGED_VIEWS,$(TILE_CTS_VIEWS)): $(TILE_CTS_VIEWS)/gme_tile_%.lib: $(call TILE_VIEW_INPUTS,$(TILE_CTS_VIEWS))
	$(TILE_VIEW_MERGE)

$(TILE_CTS_VIEWS)/gme_tile_blackbox.v: $(TILE)/1_synth.v flow/gme_tile/port_declaration.tcl
	mkdir -p $(@D)
	tclsh flow/gme_tile/port_declaration.tcl $< gme_tile $@

$(TILE_CTS_VIEWS)/agreement.rpt: $(call TILE_VIEW_AGREEMENT_INPUTS,$(TILE_CTS_VIEWS))
	$(TILE_VIEW_AGREEMENT)

# The merge must refuse views that differ in a pin or an arc, and views of
# one clock transition that differ in an output arc, and for that reason.
# The hand-made views of one pin are merged once as they are.
TILE_VIEW_CASES ?= $(TILE)/views_merge_cases
TILE_VIEW_CASE := tests/cases/own/views
tile-views-merge-bad: flow/gme_tile/merge_views.py
	mkdir -p $(TILE_VIEW_CASES)
	python3 flow/gme_tile/merge_views.py --output $(TILE_VIEW_CASES)/good.lib \
	  --view 20 5 $(TILE_VIEW_CASE)_c20_t5.lib --view 20 80 $(TILE_VIEW_CASE)_c20_t80.lib \
	  --view 80 5 $(TILE_VIEW_CASE)_c80_t5.lib --view 80 80 $(TILE_VIEW_CASE)_c80_t80.lib
	grep -q 'values("-12.50000, -4.25000", "-20.50000, -12.25000")' $(TILE_VIEW_CASES)/good.lib
	grep -q 'values("60.00000,70.00000", "66.00000,76.00000")' $(TILE_VIEW_CASES)/good.lib
	grep -q 'values("40.00000, 52.00000")' $(TILE_VIEW_CASES)/good.lib
	for case in pin:table arc:table output:check; do \
	  difference=$${case%:*}; \
	  if python3 flow/gme_tile/merge_views.py --output $(TILE_VIEW_CASES)/$$difference.lib \
	       --view 20 5 $(TILE_VIEW_CASE)_c20_t5.lib --view 20 80 $(TILE_VIEW_CASE)_$${difference}_c20_t80.lib \
	       --view 80 5 $(TILE_VIEW_CASE)_c80_t5.lib --view 80 80 $(TILE_VIEW_CASE)_c80_t80.lib \
	       2> $(TILE_VIEW_CASES)/$$difference.log; then exit 1; fi; \
	  cat $(TILE_VIEW_CASES)/$$difference.log; \
	  grep -q "differs from .* in more than $${case#*:} values" $(TILE_VIEW_CASES)/$$difference.log || exit 1; \
	done

# The agreement check must pass on a hand-made view of a small cell and fail
# on each variant for its own reason: supplies as plain Liberty pins, one
# signal pin without its related ground, a clock axis from 20 ps, a bus one
# bit narrower in the black box, and an output that the LEF calls an input.
TILE_VIEW_AGREEMENT_CASE := tests/cases/own/views_agreement
tile-views-agreement-bad: flow/gme_tile/check_views.tcl
	mkdir -p $(TILE_VIEW_CASES)
	$(call TILE_VIEW_CHECK,views_agreement,$(TILE_VIEW_AGREEMENT_CASE).v,$(TILE_VIEW_AGREEMENT_CASE).lef,$(TILE_VIEW_AGREEMENT_CASE).lib) \
	  > $(TILE_VIEW_CASES)/agreement.log 2>&1; status=$$?; grep '^views \|^  \|^VIEWS' $(TILE_VIEW_CASES)/agreement.log; \
	  test $$status -eq 0 && grep -q '^VIEWS PASS$$' $(TILE_VIEW_CASES)/agreement.log
	for case in supply.lib:pg_pins related.lib:related.pins clock.lib:clock.axis width.v:buses direction.lef:LEF.pins; do \
	  file=$(TILE_VIEW_AGREEMENT_CASE)_$${case%:*}; item=$${case#*:}; \
	  blackbox=$(TILE_VIEW_AGREEMENT_CASE).v; lef=$(TILE_VIEW_AGREEMENT_CASE).lef; lib=$(TILE_VIEW_AGREEMENT_CASE).lib; \
	  case $$file in *.v) blackbox=$$file ;; *.lef) lef=$$file ;; *.lib) lib=$$file ;; esac; \
	  log=$(TILE_VIEW_CASES)/agreement_$${case%%.*}.log; \
	  if $(call TILE_VIEW_CHECK,views_agreement,$$blackbox,$$lef,$$lib) > $$log 2>&1; then exit 1; fi; \
	  echo "=== $$file"; grep 'FAIL\|^  ' $$log; \
	  grep -q "^views \(.*\.lib \)\?$$item .*FAIL$$" $$log && grep -q '^VIEWS FAIL$$' $$log || exit 1; \
	done

# floorplan and scan targets of the placed tile
tile-check-floorplan: $(TILE)/5_place.odb
	$(TILE_OPENROAD) flow/check_floorplan.tcl

# the check must fail on settings that miss the targets, and for that reason
tile-check-floorplan-bad: $(TILE)/5_place.odb
	if CHECK_SETTINGS=tests/cases/tile_settings_bad.tcl $(TILE_OPENROAD) flow/check_floorplan.tcl \
	  > $(TILE)/check_floorplan_bad.log; then exit 1; fi
	grep "^FAIL" $(TILE)/check_floorplan_bad.log
	grep -q "^FAIL settings_utilization" $(TILE)/check_floorplan_bad.log

tile-early: $(TILE)/5_place.odb
	signoff run signoff/gme_tile.toml --early $(TILE)/5_place.odb

# The placed tile must have every endpoint constrained, no constraint that
# matches nothing, a legal placement and every supply pin on the grid.
TILE_UNMATCHED := (port|pin|cell|net|clock|instance) '[^']*' not found
tile-check-placed: $(TILE)/5_place.odb
	$(TILE_OPENROAD) -log $(TILE)/check_placed.log flow/gme_tile/check_placed.tcl
	@! grep -nE "$(TILE_UNMATCHED)" $(TILE)/check_placed.log

# the same check must fail on constraints with no clock and a name that
# matches nothing
tile-check-placed-bad: $(TILE)/5_place.odb
	-CHECK_SDC=tests/cases/tile_sdc_bad.sdc $(TILE_OPENROAD) -log $(TILE)/check_placed_bad.log flow/gme_tile/check_placed.tcl > /dev/null
	grep -q "^FAIL check_setup" $(TILE)/check_placed_bad.log
	grep -qE "$(TILE_UNMATCHED)" $(TILE)/check_placed_bad.log
