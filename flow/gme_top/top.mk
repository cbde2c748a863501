TOP := build/gme_top
TOP_OPENROAD := openroad -exit -no_init -threads 6
TOP_RTL := $(sort $(wildcard rtl/lib/*.sv rtl/top/*.sv))
TOP_SDC := constraints/gme_top/flow.sdc
TOP_COMMON := flow/gme_top/settings.tcl flow/gme_top/libraries.tcl

TOP_ORFS := $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/gme_top/config.mk) \
            WORK_HOME=$(abspath $(TOP)/orfs) NUM_CORES=6

# repair keeps to the cells that synthesis may use
TOP_DONT_USE = $(shell $(TOP_ORFS) -s print-DONT_USE_CELLS | sed -n 's/^DONT_USE_CELLS: //p')

# The hardened tile's views, and the figures of its flow that the top needs.
# The clock insertion is what the tile's timing model carries inside its arcs:
# none while the views come from the placed tile, whose clock is ideal.
TOP_TILE_LEF ?= build/gme_tile/views/gme_tile.lef
TOP_TILE_LIB_SS ?= build/gme_tile/views/gme_tile_ss.lib
TOP_TILE_REPORT ?= build/gme_tile/5_place.rpt
TOP_TILE_CHAINS ?= $(shell sed -n 's/^scan chains *//p' $(TOP_TILE_REPORT) | tr -d ,)
TOP_TILE_INSERTION ?= 0

TOP_ENV := FLOW_HOME=$(FLOW_HOME) TILE_LIB_SS=$(TOP_TILE_LIB_SS) DONT_USE_CELLS="$(TOP_DONT_USE)" \
           TILE_CHAIN_LENGTHS="$(TOP_TILE_CHAINS)" TILE_CLOCK_INSERTION=$(TOP_TILE_INSERTION) \
           QT_QPA_PLATFORM=offscreen

.PHONY: top-synth top-floorplan top-pdn top-scan top-place FORCE

top-synth: $(TOP)/1_synth.odb
top-floorplan: $(TOP)/2_floorplan.odb
top-pdn: $(TOP)/3_pdn.odb
top-scan: $(TOP)/4_scan.odb
top-place: $(TOP)/5_place.odb

# A stage reruns when the content of one of its inputs, or a figure that it
# takes from the tile, changes: its stamp holds their hashes and is rewritten
# only when they differ.
$(TOP)/stamps/%.sha256: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo "$(TOP_STAMP_$*)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(TOP)/stamps/synth.sha256: $(TOP_RTL) flow/gme_top/config.mk $(TOP_SDC) $(TOP_TILE_LEF) $(TOP_TILE_LIB_SS)
$(TOP)/stamps/floorplan.sha256: $(TOP)/1_synth.odb flow/gme_top/floorplan.tcl $(TOP_COMMON) $(TOP_TILE_LIB_SS)
$(TOP)/stamps/pdn.sha256: $(TOP)/2_floorplan.odb flow/gme_top/pdn.tcl flow/gme_top/settings.tcl
$(TOP)/stamps/scan.sha256: $(TOP)/3_pdn.odb flow/gme_top/scan.tcl flow/gme_top/settings.tcl
$(TOP)/stamps/place.sha256: $(TOP)/4_scan.odb flow/gme_top/place.tcl $(TOP_COMMON) $(TOP_SDC) $(TOP_TILE_LIB_SS)
TOP_STAMP_scan = tile chains $(TOP_TILE_CHAINS)
TOP_STAMP_place = tile insertion $(TOP_TILE_INSERTION), dont use $(TOP_DONT_USE)

# synthesis in ORFS, at the slow corner, with the tile as a black box
$(TOP)/1_synth.odb: $(TOP)/stamps/synth.sha256
	rm -rf $(TOP)/orfs
	$(TOP_ORFS) TILE_LEF=$(abspath $(TOP_TILE_LEF)) TILE_LIB_SS=$(abspath $(TOP_TILE_LIB_SS)) synth
	cp $(TOP)/orfs/results/asap7/gme_top/base/1_2_yosys.v $(TOP)/1_synth.v
	cp $(TOP)/orfs/reports/asap7/gme_top/base/synth_stat.txt $(TOP)/1_synth.rpt
	cp $(TOP)/orfs/results/asap7/gme_top/base/1_synth.odb $@

# the team's own stages
$(TOP)/2_floorplan.odb: $(TOP)/stamps/floorplan.sha256
	$(TOP_ENV) $(TOP_OPENROAD) -log $(TOP)/2_floorplan.log flow/gme_top/floorplan.tcl

$(TOP)/3_pdn.odb: $(TOP)/stamps/pdn.sha256
	$(TOP_ENV) $(TOP_OPENROAD) -log $(TOP)/3_pdn.log flow/gme_top/pdn.tcl

$(TOP)/4_scan.odb: $(TOP)/stamps/scan.sha256
	$(TOP_ENV) $(TOP_OPENROAD) -log $(TOP)/4_scan.log flow/gme_top/scan.tcl

$(TOP)/5_place.odb: $(TOP)/stamps/place.sha256
	$(TOP_ENV) $(TOP_OPENROAD) -log $(TOP)/5_place.log flow/gme_top/place.tcl
