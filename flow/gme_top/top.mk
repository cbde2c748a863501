TOP := build/gme_top
TOP_OPENROAD := openroad -exit -no_init -threads 6
# Routing runs alone once the tile is finished, so it takes more threads.
TOP_ROUTE_OPENROAD := openroad -exit -no_init -threads 10
TOP_RTL := $(sort $(wildcard rtl/lib/*.sv rtl/top/*.sv))
TOP_SDC := constraints/gme_top/flow.sdc
TOP_COMMON := flow/gme_top/settings.tcl flow/gme_top/libraries.tcl

TOP_ORFS := $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/gme_top/config.mk) \
            WORK_HOME=$(abspath $(TOP)/orfs) NUM_CORES=6

# repair keeps to the cells that synthesis may use
TOP_DONT_USE = $(shell $(TOP_ORFS) -s print-DONT_USE_CELLS | sed -n 's/^DONT_USE_CELLS: //p')

# The hardened tile's views, and the figures of its flow that the top needs.
# The tile's clock is its flops' arrival range and mean at SS and FF from an
# undriven clock pin at the transition that the top's pin buffers give it,
# as the views are timed and the targets take each tile's flops.
TOP_TILE_LEF ?= build/gme_tile/views/gme_tile.lef
TOP_TILE_LIB_SS ?= build/gme_tile/views/gme_tile_ss.lib
TOP_TILE_LIB_TT ?= build/gme_tile/views/gme_tile_tt.lib
TOP_TILE_LIB_FF ?= build/gme_tile/views/gme_tile_ff.lib
TOP_TILE_GDS ?= build/gme_tile/6_final.gds
TOP_TILE_REPORT ?= build/gme_tile/5_place.rpt
TOP_TILE_CHAINS ?= $(shell sed -n 's/^scan chains *//p' $(TOP_TILE_REPORT) | tr -d ,)
TOP_TILE_CLOCK_REPORT_SS ?= build/gme_tile/6_final_clock_pin_ss.rpt
TOP_TILE_CLOCK_REPORT_FF ?= build/gme_tile/6_final_clock_pin_ff.rpt
top_tile_clock = $(shell sed -n 's/^flop clock arrival *early min *\([0-9.]*\) *mean *\([0-9.]*\) *late max *\([0-9.]*\) .*/\1 \2 \3/p' $(1))
TOP_TILE_CLOCK_SS ?= $(call top_tile_clock,$(TOP_TILE_CLOCK_REPORT_SS))
TOP_TILE_CLOCK_FF ?= $(call top_tile_clock,$(TOP_TILE_CLOCK_REPORT_FF))

TOP_ENV = FLOW_HOME=$(FLOW_HOME) TILE_LIB_SS=$(TOP_TILE_LIB_SS) TILE_LIB_TT=$(TOP_TILE_LIB_TT) \
           TILE_LIB_FF=$(TOP_TILE_LIB_FF) DONT_USE_CELLS="$(TOP_DONT_USE)" \
           TILE_CHAIN_LENGTHS="$(TOP_TILE_CHAINS)" TILE_CLOCK_SS="$(TOP_TILE_CLOCK_SS)" \
           TILE_CLOCK_FF="$(TOP_TILE_CLOCK_FF)" QT_QPA_PLATFORM=offscreen

# Synthesis, floorplan, scan and placement take the views of the tile after
# its clock tree, so that the top need not wait for the tile's routing. Their
# abstract must equal the final one (checked before the clock tree), and the
# tile's mean insertion at that stage sets the tile pins early until the top
# has its own tree. The clock tree, routing and sign-off take the final views.
TOP_EARLY_VIEWS ?= build/gme_tile/views_cts
TOP_EARLY_LEF := $(TOP_EARLY_VIEWS)/gme_tile.lef
TOP_EARLY_LIB_SS := $(TOP_EARLY_VIEWS)/gme_tile_ss.lib
TOP_EARLY_CLOCK_REPORT ?= build/gme_tile/6_cts_func_ss.rpt
TOP_EARLY_INSERTION ?= $(shell sed -n 's/^clock insertion .* mean *\([0-9.]*\) .*/\1/p' $(TOP_EARLY_CLOCK_REPORT))
TOP_EARLY_ENV = FLOW_HOME=$(FLOW_HOME) TILE_LIB_SS=$(TOP_EARLY_LIB_SS) DONT_USE_CELLS="$(TOP_DONT_USE)" \
                 TILE_CHAIN_LENGTHS="$(TOP_TILE_CHAINS)" TILE_CLOCK_INSERTION=$(TOP_EARLY_INSERTION) \
                 QT_QPA_PLATFORM=offscreen

.PHONY: top-synth top-floorplan top-pdn top-scan top-place top-cts top-global-route top-route top-eco top-hold top-final FORCE

top-synth: $(TOP)/1_synth.odb
top-floorplan: $(TOP)/2_floorplan.odb
top-pdn: $(TOP)/3_pdn.odb
top-scan: $(TOP)/4_scan.odb
top-place: $(TOP)/5_place.odb
top-cts: $(TOP)/6_1_cts.odb
top-global-route: $(TOP)/6_2_global_route.odb $(TOP)/6_2_global_route_congestion.png
top-route: $(TOP)/6_2_route.odb
top-eco: $(TOP)/6_3_eco.odb
top-hold: $(TOP)/6_4_hold.odb
top-final: $(TOP)/6_final.odb $(TOP)/6_final.gds

# A stage reruns when the content of one of its inputs, or a figure that it
# takes from the tile, changes: its stamp holds their hashes and is rewritten
# only when they differ.
$(TOP)/stamps/%.sha256: FORCE
	@mkdir -p $(@D)
	@new=$$(mktemp $@.XXXXXX); { sha256sum $(filter-out FORCE,$^); echo "$(TOP_STAMP_$*)"; } > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

$(TOP)/stamps/synth.sha256: $(TOP_RTL) flow/gme_top/config.mk $(TOP_SDC) $(TOP_EARLY_LEF) $(TOP_EARLY_LIB_SS)
$(TOP)/stamps/floorplan.sha256: $(TOP)/1_synth.odb flow/gme_top/floorplan.tcl $(TOP_COMMON) $(TOP_EARLY_LIB_SS)
$(TOP)/stamps/pdn.sha256: $(TOP)/2_floorplan.odb flow/gme_top/pdn.tcl flow/gme_top/settings.tcl
$(TOP)/stamps/scan.sha256: $(TOP)/3_pdn.odb flow/gme_top/scan.tcl flow/gme_top/settings.tcl
$(TOP)/stamps/place.sha256: $(TOP)/4_scan.odb flow/gme_top/place.tcl $(TOP_COMMON) $(TOP_SDC) $(TOP_EARLY_LIB_SS) $(TOP_EARLY_CLOCK_REPORT)
TOP_TILE_LIBS := $(TOP_TILE_LIB_SS) $(TOP_TILE_LIB_TT) $(TOP_TILE_LIB_FF)
$(TOP)/stamps/cts.sha256: $(TOP)/5_place.odb flow/gme_top/cts.tcl $(TOP_COMMON) $(TOP_SDC) $(TOP_TILE_LIBS) \
                          $(TOP_EARLY_LEF) $(TOP_TILE_LEF) $(TOP_TILE_CLOCK_REPORT_SS) $(TOP_TILE_CLOCK_REPORT_FF)
$(TOP)/stamps/global_route.sha256: $(TOP)/6_1_cts.odb flow/gme_top/route.tcl $(TOP_COMMON) $(TOP_SDC) $(TOP_TILE_LIBS)
$(TOP)/stamps/route.sha256: $(TOP)/6_2_global_route.odb flow/gme_top/detail_route.tcl flow/gme_top/settings.tcl
TOP_CLOCK_BALANCE := flow/gme_top/clock_balance.tcl flow/gme_top/tile_pin_balance.py
$(TOP)/stamps/eco.sha256: $(TOP)/6_2_route.odb flow/gme_top/eco.tcl $(TOP_CLOCK_BALANCE) $(TOP_COMMON) $(TOP_SDC) $(TOP_TILE_LIBS)
$(TOP)/stamps/hold.sha256: $(TOP)/6_3_eco.odb $(TOP)/6_3_eco.spef flow/gme_top/eco_hold.tcl flow/gme_top/leaf_trim.tcl $(TOP_CLOCK_BALANCE) $(TOP_COMMON) $(TOP_SDC) $(TOP_TILE_LIBS)
$(TOP)/stamps/final.sha256: $(TOP)/6_4_hold.odb flow/gme_top/finish.tcl flow/gme_top/settings.tcl
$(TOP)/stamps/stream.sha256: $(TOP)/6_final.def $(TOP_TILE_LEF) $(TOP_TILE_GDS) flow/gme_top/tile_cells.py
TOP_STAMP_scan = tile chains $(TOP_TILE_CHAINS)
TOP_STAMP_place = tile insertion $(TOP_EARLY_INSERTION), dont use $(TOP_DONT_USE)
TOP_STAMP_cts = tile clock $(TOP_TILE_CLOCK_SS) at SS, $(TOP_TILE_CLOCK_FF) at FF, dont use $(TOP_DONT_USE)
TOP_STAMP_global_route = dont use $(TOP_DONT_USE)
TOP_STAMP_eco = tile clock $(TOP_TILE_CLOCK_SS) at SS, $(TOP_TILE_CLOCK_FF) at FF, dont use $(TOP_DONT_USE)
TOP_STAMP_hold = tile clock $(TOP_TILE_CLOCK_SS) at SS, $(TOP_TILE_CLOCK_FF) at FF

# synthesis in ORFS, at the slow corner, with the tile as a black box
$(TOP)/1_synth.odb: $(TOP)/stamps/synth.sha256
	rm -rf $(TOP)/orfs
	$(TOP_ORFS) TILE_LEF=$(abspath $(TOP_EARLY_LEF)) TILE_LIB_SS=$(abspath $(TOP_EARLY_LIB_SS)) synth
	cp $(TOP)/orfs/results/asap7/gme_top/base/1_2_yosys.v $(TOP)/1_synth.v
	cp $(TOP)/orfs/reports/asap7/gme_top/base/synth_stat.txt $(TOP)/1_synth.rpt
	cp $(TOP)/orfs/results/asap7/gme_top/base/1_synth.odb $@

# the team's own stages
$(TOP)/2_floorplan.odb: $(TOP)/stamps/floorplan.sha256
	$(TOP_EARLY_ENV) $(TOP_OPENROAD) -log $(TOP)/2_floorplan.log flow/gme_top/floorplan.tcl

$(TOP)/3_pdn.odb: $(TOP)/stamps/pdn.sha256
	$(TOP_EARLY_ENV) $(TOP_OPENROAD) -log $(TOP)/3_pdn.log flow/gme_top/pdn.tcl

$(TOP)/4_scan.odb: $(TOP)/stamps/scan.sha256
	$(TOP_EARLY_ENV) $(TOP_OPENROAD) -log $(TOP)/4_scan.log flow/gme_top/scan.tcl

$(TOP)/5_place.odb: $(TOP)/stamps/place.sha256
	$(TOP_EARLY_ENV) $(TOP_OPENROAD) -log $(TOP)/5_place.log flow/gme_top/place.tcl

$(TOP)/6_1_cts.odb: $(TOP)/stamps/cts.sha256
	cmp $(TOP_EARLY_LEF) $(TOP_TILE_LEF) || { echo "the placed and final tile abstracts differ: build the top with TOP_EARLY_VIEWS=$(dir $(TOP_TILE_LEF))"; exit 1; }
	$(TOP_ENV) $(TOP_OPENROAD) -log $(TOP)/6_1_cts.log flow/gme_top/cts.tcl

# Global routing and its repair save their own database, so that detailed
# routing can start again alone.
$(TOP)/6_2_global_route.odb: $(TOP)/stamps/global_route.sha256
	$(TOP_ENV) $(TOP_ROUTE_OPENROAD) -log $(TOP)/6_2_global_route.log flow/gme_top/route.tcl

$(TOP)/6_2_global_route_congestion.png: $(TOP)/6_2_global_route.odb flow/gme_top/congestion.tcl flow/gme_top/settings.tcl
	QT_QPA_PLATFORM=offscreen openroad -gui -no_init -threads 6 -log $(TOP)/6_2_global_route_congestion.log \
	  flow/gme_top/congestion.tcl > /dev/null

$(TOP)/6_2_route.odb: $(TOP)/stamps/route.sha256
	$(TOP_ENV) $(TOP_ROUTE_OPENROAD) -log $(TOP)/6_2_route.log flow/gme_top/detail_route.tcl

# Timing repair on the extracted routes, with the changed nets routed again
$(TOP)/6_3_eco.odb: $(TOP)/stamps/eco.sha256
	$(TOP_ENV) $(TOP_ROUTE_OPENROAD) -log $(TOP)/6_3_eco.log flow/gme_top/eco.tcl
$(TOP)/6_3_eco.spef: $(TOP)/6_3_eco.odb

# Threshold swaps on the routed top, which move no wire: the buffers below
# the tile clock pins, to balance the pins, and the register tree's levels,
# to keep the top registers inside the tiles' flop range, then the cells on
# the last setup and hold misses
$(TOP)/6_4_hold.odb: $(TOP)/stamps/hold.sha256
	$(TOP_ENV) $(TOP_OPENROAD) -log $(TOP)/6_4_hold.log flow/gme_top/eco_hold.tcl

# The final database, DEF, netlist and picture come from one session.
$(TOP)/6_final.odb: $(TOP)/stamps/final.sha256
	$(TOP_ENV) $(TOP_OPENROAD) -log $(TOP)/6_final.log flow/gme_top/finish.tcl
$(TOP)/6_final.def $(TOP)/6_final.v $(TOP)/6_final.png: $(TOP)/6_final.odb

# GDS with the kit's cells and the tile as instances and the platform's layer
# map. The KLayout technology is a run-time copy whose LEF paths count from
# the DEF's folder, as the reader takes them. The kit ships fakeram_256x64 as
# an abstract with no layout, so its cell stays empty.
#
# def2stream reads all files into one layout and adds together the shapes of
# cells that share a name. The tile's GDS carries its own copy of every kit
# cell that it uses, and its DEF names some vias as the top's DEF does but
# draws them differently (VIA45_1_2_58_58). The tile's kit cells are therefore
# passed on as references only, once shown to equal the kit's, and the top's
# vias get a prefix of their own. Every cell below gme_tile is then drawn once,
# as in the tile's GDS.
TOP_KIT := $(FLOW_HOME)/platforms/asap7
TOP_KIT_GDS := $(foreach flavour,L R SL,$(TOP_KIT)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

$(TOP)/6_final.gds: $(TOP)/stamps/stream.sha256
	$(PYTHON_EXE) flow/gme_top/tile_cells.py $(TOP_TILE_GDS) $(TOP)/gme_tile_cells.gds $(TOP_KIT_GDS)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(TOP_KIT)/KLayout/asap7.lyt \
	  --output $(TOP)/klayout.lyt --reference-dir $(TOP) \
	  --lef-files $(TOP_KIT)/lef/asap7_tech_1x_201209.lef \
	  $(foreach flavour,L R SL,$(TOP_KIT)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	  $(TOP_KIT)/lef/fakeram_256x64.lef $(abspath $(TOP_TILE_LEF))
	sed -i 's|<lefdef>|<lefdef><via-cellname-prefix>VIA_gme_top_</via-cellname-prefix>|' $(TOP)/klayout.lyt
	GDS_ALLOW_EMPTY=fakeram_256x64 klayout -zz -rd design_name=gme_top -rd in_def=$(TOP)/6_final.def \
	  -rd in_files="$(TOP_KIT_GDS) $(TOP)/gme_tile_cells.gds" \
	  -rd seal_file= -rd out_file=$@ -rd tech_file=$(TOP)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(TOP)/6_final_stream.log 2>&1 || { tail -n 20 $(TOP)/6_final_stream.log; exit 1; }
	! grep -q ERROR $(TOP)/6_final_stream.log

# The kit-cell comparison must stop on a tile GDS whose copy of a kit cell
# has one shape more than the kit's.
.PHONY: top-tile-cells-bad
top-tile-cells-bad:
	mkdir -p $(TOP)/tile_cells_bad
	$(PYTHON_EXE) -c "import klayout.db as db; kit = db.Layout(); kit.read('$(TOP_KIT)/gds/asap7sc7p5t_28_R_220121a.gds'); \
	  cell = kit.cell('INVx1_ASAP7_75t_R'); cell.shapes(kit.layer(30, 0)).insert(db.Box(0, 0, 100, 100)); \
	  kit.write('$(TOP)/tile_cells_bad/tile.gds', db.SaveLayoutOptions())"
	! $(PYTHON_EXE) flow/gme_top/tile_cells.py $(TOP)/tile_cells_bad/tile.gds $(TOP)/tile_cells_bad/out.gds $(TOP_KIT_GDS) \
	  2> $(TOP)/tile_cells_bad/log.txt
	grep -q '^INVx1_ASAP7_75t_R in .* differs from the kit' $(TOP)/tile_cells_bad/log.txt
	cat $(TOP)/tile_cells_bad/log.txt
