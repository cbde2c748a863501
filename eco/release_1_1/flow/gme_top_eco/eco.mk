ECO := build/gme_top_eco
ECO_SOURCE := $(ECO)/source
ECO_PATCH := eco/release_1_1.patch
ECO_OPENROAD := openroad -exit -no_init -threads 8

# the parts of the checkout that the patch may touch, and what synthesis reads
ECO_COPIED := rtl model tb tests design.json constraints flow/gme_top/config.mk
ECO_COPIED_FILES = $(shell find $(ECO_COPIED) -type f | sort)

.PHONY: eco-source eco-synth

eco-source: $(ECO_SOURCE)/applied
eco-synth: $(ECO)/1_synth.v

# A stage reruns when the content of one of its inputs changes, as at the top.
$(ECO)/stamps/%.sha256: FORCE
	@mkdir -p $(@D)
	@new=$$(mktemp $@.XXXXXX); sha256sum $(filter-out FORCE,$^) > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

# the released sources with the change applied
$(ECO)/stamps/source.sha256: $(ECO_PATCH) $(ECO_COPIED_FILES)
$(ECO_SOURCE)/applied: $(ECO)/stamps/source.sha256
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r --parents $(ECO_COPIED) $(ECO_SOURCE)
	patch -p1 -s -d $(ECO_SOURCE) < $(ECO_PATCH)
	touch $@

# The changed RTL is synthesized by the released settings, against the final
# tile views. Sign-off proves the changed database against this netlist.
$(ECO)/stamps/synth.sha256: $(ECO_SOURCE)/applied $(TOP_TILE_LEF) $(TOP_TILE_LIB_SS)
$(ECO)/1_synth.v: $(ECO)/stamps/synth.sha256
	rm -rf $(ECO)/orfs
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath $(ECO_SOURCE)/flow/gme_top/config.mk) \
	  WORK_HOME=$(abspath $(ECO)/orfs) NUM_CORES=6 \
	  TILE_LEF=$(abspath $(TOP_TILE_LEF)) TILE_LIB_SS=$(abspath $(TOP_TILE_LIB_SS)) synth
	cp $(ECO)/orfs/reports/asap7/gme_top/base/synth_stat.txt $(ECO)/1_synth.rpt
	cp $(ECO)/orfs/results/asap7/gme_top/base/1_2_yosys.v $@

# The patch: the new cones from the changed netlist, wired into the released
# routed top, then placed, clocked and stitched.
ECO_RELEASED := build/gme_top/1_synth.v build/gme_top/6_final.v build/gme_top/6_final.odb
ECO_ENV = $(TOP_ENV)

.PHONY: eco-patch eco-route eco-final

eco-patch: $(ECO)/2_route.odb
eco-route: $(ECO)/6_3_eco.odb
eco-final: $(ECO)/6_final.odb $(ECO)/6_final.gds $(ECO)/6_final_eco_cells.png

$(ECO)/stamps/cones.sha256: $(ECO)/1_synth.v build/gme_top/1_synth.v build/gme_top/6_final.v \
                            flow/gme_top_eco/cones.py flow/gme_top_eco/roots.txt
$(ECO)/cones.txt: $(ECO)/stamps/cones.sha256
	python3 flow/gme_top_eco/cones.py $(ECO)/1_synth.v build/gme_top/1_synth.v build/gme_top/6_final.v \
	  configuration flow/gme_top_eco/roots.txt $@ | tee $(ECO)/cones.log

ECO_ROUTE_INPUTS := flow/gme_top_eco/reroute.tcl flow/gme_top_eco/settings.tcl flow/gme_top/settings.tcl \
                    $(TOP_COMMON) $(TOP_SDC) $(TOP_TILE_LIBS)

# The patch is placed, clocked, stitched and globally routed in one session,
# since the global router reroutes only the nets whose change it saw. The
# detailed route runs on the database that it wrote, in sessions of their own
# (droute.sh), so that an attempt that stops on DRT-1231 leaves nothing behind.
ECO_DROUTE := flow/gme_top_eco/droute.sh flow/gme_top_eco/droute.tcl flow/gme_top/libraries.tcl
$(ECO)/stamps/patch.sha256: $(ECO)/cones.txt build/gme_top/6_final.odb flow/gme_top_eco/patch.tcl $(ECO_ROUTE_INPUTS)
$(ECO)/2_route_groute.odb: $(ECO)/stamps/patch.sha256
	$(ECO_ENV) $(ECO_OPENROAD) -log $(ECO)/1_patch.log flow/gme_top_eco/patch.tcl
$(ECO)/1_patch_nets.txt $(ECO)/1_patch_cells.txt $(ECO)/1_patch_start.txt $(ECO)/2_route_nets.txt \
$(ECO)/2_route_signatures.txt: $(ECO)/2_route_groute.odb

$(ECO)/stamps/route.sha256: $(ECO)/2_route_groute.odb $(ECO)/2_route_nets.txt $(ECO)/2_route_signatures.txt \
                            $(ECO_DROUTE) $(ECO_ROUTE_INPUTS)
$(ECO)/2_route.odb: $(ECO)/stamps/route.sha256
	$(ECO_ENV) flow/gme_top_eco/droute.sh $(ECO)/2_route $(ECO)/2_route "patched and routed, extracted" $(ECO_OPENROAD)
$(ECO)/2_route.spef: $(ECO)/2_route.odb

# The new logic is repaired on the extracted routes with every old cell and
# net held, and the nets that repair changed are routed again.
$(ECO)/stamps/repair.sha256: $(ECO)/2_route.odb $(ECO)/2_route.spef $(ECO)/1_patch_cells.txt flow/gme_top_eco/repair.tcl \
                             $(ECO_ROUTE_INPUTS)
$(ECO)/6_3_eco_route_groute.odb: $(ECO)/stamps/repair.sha256
	$(ECO_ENV) $(ECO_OPENROAD) -log $(ECO)/6_3_repair.log flow/gme_top_eco/repair.tcl
$(ECO)/6_3_eco_route_nets.txt $(ECO)/6_3_eco_route_signatures.txt: $(ECO)/6_3_eco_route_groute.odb

$(ECO)/stamps/eco.sha256: $(ECO)/6_3_eco_route_groute.odb $(ECO)/6_3_eco_route_nets.txt $(ECO)/6_3_eco_route_signatures.txt \
                          $(ECO_DROUTE) $(ECO_ROUTE_INPUTS)
$(ECO)/6_3_eco.odb: $(ECO)/stamps/eco.sha256
	$(ECO_ENV) flow/gme_top_eco/droute.sh $(ECO)/6_3_eco_route $(ECO)/6_3_eco "repaired and routed, extracted" $(ECO_OPENROAD)
$(ECO)/6_3_eco.spef: $(ECO)/6_3_eco.odb

# Release 1.0's hold stage, finish and GDS stream run unchanged on the
# patched top: they read and write build/gme_top, which in this folder is
# the ECO's own.
ECO_RELEASE_VIEW := $(ECO)/release_view
$(ECO_RELEASE_VIEW)/ready:
	rm -rf $(ECO_RELEASE_VIEW)
	mkdir -p $(ECO_RELEASE_VIEW)/build
	for entry in $$(ls -A | grep -vx 'build\|.git'); do ln -s $(CURDIR)/$$entry $(ECO_RELEASE_VIEW)/$$entry; done
	ln -s $(abspath $(ECO)) $(ECO_RELEASE_VIEW)/build/gme_top
	ln -s $(abspath build/gme_tile) $(ECO_RELEASE_VIEW)/build/gme_tile
	touch $@

$(ECO)/stamps/hold.sha256: $(ECO)/6_3_eco.odb $(ECO)/6_3_eco.spef flow/gme_top/eco_hold.tcl flow/gme_top/tile_pin_balance.py \
                           $(TOP_COMMON) $(TOP_SDC) $(TOP_TILE_LIBS)
$(ECO)/6_4_hold.odb: $(ECO)/stamps/hold.sha256 $(ECO_RELEASE_VIEW)/ready
	cd $(ECO_RELEASE_VIEW) && $(TOP_ENV) $(TOP_OPENROAD) -log build/gme_top/6_4_hold.log flow/gme_top/eco_hold.tcl

$(ECO)/stamps/final.sha256: $(ECO)/6_4_hold.odb flow/gme_top/finish.tcl flow/gme_top/settings.tcl
$(ECO)/6_final.odb: $(ECO)/stamps/final.sha256 $(ECO_RELEASE_VIEW)/ready
	cd $(ECO_RELEASE_VIEW) && $(TOP_ENV) $(TOP_OPENROAD) -log build/gme_top/6_final.log flow/gme_top/finish.tcl
$(ECO)/6_final.def $(ECO)/6_final.v $(ECO)/6_final.png: $(ECO)/6_final.odb

$(ECO)/6_final.gds: $(ECO)/6_final.def $(ECO_RELEASE_VIEW)/ready
	$(MAKE) --no-print-directory -C $(ECO_RELEASE_VIEW) -f $(CURDIR)/Makefile \
	  -o build/gme_top/6_final.def -o build/gme_top/6_final.odb \
	  -o $(TOP_TILE_LEF) -o $(TOP_TILE_GDS) build/gme_top/6_final.gds

# The released top, as make rebuilt it, must pass sign-off with its figures
# within the record's bounds. Routing is not bit-exact between builds, so a
# miss here is reported beside the ECO's sign-off and does not stop it.
ECO_BASE_REPORT ?= build/signoff/gme_top/report.json
.PHONY: eco-base-check eco-base-check-bad
eco-base-check:
	@test -f $(ECO_BASE_REPORT) || { echo "no sign-off report of the released top"; exit 1; }
	python3 -c 'import json, sys; report = json.load(open("$(ECO_BASE_REPORT)")); \
	  record = report["checks"].get("record", {}); \
	  print("released top:", report["verdict"], "record", record.get("status"), *record.get("notes", [])); \
	  sys.exit(0 if report["verdict"] == "PASS" and record.get("status") == "pass" else 1)'

# a released top whose figures left the record's bounds
eco-base-check-bad:
	! $(MAKE) --no-print-directory eco-base-check ECO_BASE_REPORT=tests/cases/own/eco_base_report_bad.json

# the project's own checks on the patched top
ECO_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/gme_top_eco.json"))["files"]))')
ECO_OWN := $(ECO)/own

.PHONY: hierarchy-eco scan-shift-top-eco targets-top-eco fourstate-eco

hierarchy-eco:
	$(MAKE) --no-print-directory hierarchy HIERARCHY=$(ECO_OWN)/hierarchy HIERARCHY_TOP_DB=$(ECO)/6_final.odb

scan-shift-top-eco:
	$(MAKE) --no-print-directory scan-shift-top OWN=$(ECO_OWN) OWN_TOP_DB=$(ECO)/6_final.odb

targets-top-eco:
	$(MAKE) --no-print-directory targets-top OWN=$(ECO_OWN) OWN_TOP_DB=$(ECO)/6_final.odb

fourstate-eco: eco-source
	$(MAKE) --no-print-directory fourstate OWN=$(ECO_OWN) OWN_RTL="$(ECO_RTL)"

# The [frozen] table names what the ECO changes. It is committed, and a
# rebuild that changes other cells stops here.
ECO_FROZEN := signoff/gme_top_eco_frozen.toml
.PHONY: eco-frozen-table eco-frozen-check eco-frozen-check-bad

$(ECO)/frozen.toml: $(ECO)/1_patch_cells.txt $(ECO)/6_4_hold.odb flow/gme_top_eco/frozen_table.py
	python3 flow/gme_top_eco/frozen_table.py $(ECO)/1_patch_cells.txt $(ECO)/6_4_hold.rpt $@

eco-frozen-table: $(ECO)/frozen.toml
	cp $< $(ECO_FROZEN)

ECO_FROZEN_BUILT ?= $(ECO)/frozen.toml
eco-frozen-check: $(ECO_FROZEN_BUILT)
	diff $(ECO_FROZEN) $(ECO_FROZEN_BUILT) || { echo "the ECO's changes differ from $(ECO_FROZEN)"; exit 1; }

# an ECO that removed one cell more than the table names
eco-frozen-check-bad:
	mkdir -p $(ECO)/frozen_bad
	python3 flow/gme_top_eco/frozen_table.py tests/cases/own/eco_cells_bad.txt tests/cases/own/eco_hold_bad.rpt \
	  $(ECO)/frozen_bad/frozen.toml
	! $(MAKE) --no-print-directory eco-frozen-check ECO_FROZEN_BUILT=$(ECO)/frozen_bad/frozen.toml

# the south strip with the ECO's cells marked
ECO_PICTURE_AREA ?= 0 10 135 55
$(ECO)/6_final_eco_cells.png: $(ECO)/6_final.odb $(ECO)/1_patch_cells.txt flow/gme_top_eco/picture.tcl flow/gme_top_eco/picture.py
	ECO_PICTURE_DB=$(ECO)/6_final.odb ECO_PICTURE_CELLS=$(ECO)/1_patch_cells.txt ECO_PICTURE_START=$(ECO)/1_patch_start.txt \
	  ECO_PICTURE_AREA="$(ECO_PICTURE_AREA)" ECO_PICTURE_OUT=$(ECO)/6_final_eco_cells.txt \
	  $(ECO_OPENROAD) -log $(ECO)/6_final_eco_cells.log flow/gme_top_eco/picture.tcl > /dev/null
	python3 flow/gme_top_eco/picture.py $(ECO)/6_final_eco_cells.txt $@ 2000
