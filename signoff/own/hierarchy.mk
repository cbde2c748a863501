HIERARCHY := $(BUILD)/own/hierarchy
HIERARCHY_SCRIPT := signoff/own/hierarchy.tcl
HIERARCHY_STA := sta -no_init -exit -threads 4
HIERARCHY_OPENROAD := openroad -no_init -exit -threads 4
HIERARCHY_KIT_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# The final databases are read, never made here, so none of them is a
# prerequisite: a missing one fails the session that reads it. Each session
# sees $corner, so a view can be named for its corner.
HIERARCHY_TOP_DB ?= build/gme_top/6_final.odb
HIERARCHY_TILE_NETLIST ?= build/gme_tile/6_final.v
HIERARCHY_TILE_SPEF ?= build/gme_tile/views/gme_tile_$$corner.spef
HIERARCHY_TILE_LIB ?= build/gme_tile/views/gme_tile_$$corner.lib
HIERARCHY_CLOCK ?= propagated
HIERARCHY_TILE_INSERTION ?= 0

HIERARCHY_DESIGN = HIERARCHY_TOP=gme_top HIERARCHY_BLOCK=gme_tile HIERARCHY_TILES=8 \
  HIERARCHY_TOP_NETLIST=$(HIERARCHY)/gme_top.v HIERARCHY_TOP_SPEF=$(HIERARCHY)/gme_top.spef \
  HIERARCHY_TILE_NETLIST=$(HIERARCHY_TILE_NETLIST) HIERARCHY_TILE_SPEF=$(HIERARCHY_TILE_SPEF) \
  HIERARCHY_TILE_LIB=$(HIERARCHY_TILE_LIB) HIERARCHY_SDC=constraints/gme_top/flow.sdc \
  HIERARCHY_LIBS=$(HIERARCHY_KIT_LIBS)/fakeram_256x64.lib HIERARCHY_CLOCK=$(HIERARCHY_CLOCK) \
  HIERARCHY_TILE_INSERTION=$(HIERARCHY_TILE_INSERTION) HIERARCHY_CLOCK_PIN=core_clk

HIERARCHY_CASE := tests/cases/own
HIERARCHY_CASE_DESIGN = HIERARCHY_TOP=hierarchy_top HIERARCHY_BLOCK=hierarchy_block HIERARCHY_TILES=2 \
  HIERARCHY_TOP_NETLIST=$(HIERARCHY_CASE)/hierarchy_top.v HIERARCHY_TOP_SPEF=$(HIERARCHY_CASE)/hierarchy_top.spef \
  HIERARCHY_TILE_NETLIST=$(HIERARCHY_CASE)/hierarchy_block.v HIERARCHY_TILE_SPEF=$(HIERARCHY_CASE)/hierarchy_block.spef \
  HIERARCHY_SDC=$(HIERARCHY_CASE)/hierarchy_top.sdc HIERARCHY_LIBS= HIERARCHY_CLOCK=propagated HIERARCHY_CLOCK_PIN=core_clk

# $(call hierarchy_timing,environment,folder): both views at both corners,
# one session each, one at a time, the model first, whose port reference the
# flat view takes
define hierarchy_timing
	rm -f $(2)/flat_*.txt $(2)/model_*.txt $(2)/hierarchy.rpt
	for corner in ss ff; do \
	  for view in model flat; do \
	    $(1) HIERARCHY_OUT=$(2) HIERARCHY_STEP=$$view HIERARCHY_CORNER=$$corner \
	      $(HIERARCHY_STA) $(HIERARCHY_SCRIPT) > $(2)/$${view}_$$corner.log 2>&1 \
	      || { grep -v '^Warning' $(2)/$${view}_$$corner.log | tail -n 20; echo "HIERARCHY FAIL"; exit 1; }; \
	  done; \
	done
endef

# $(call hierarchy_compare,folder)
hierarchy_compare = HIERARCHY_OUT=$(1) HIERARCHY_STEP=compare $(HIERARCHY_STA) $(HIERARCHY_SCRIPT) > $(1)/compare.log 2>&1

.PHONY: hierarchy hierarchy-bad

# The top's flow writes no SPEF, so its parasitics come from its database
# here, with a netlist of the same session (see the script). The tile's come
# from its flow, a file for each corner.
hierarchy:
	mkdir -p $(HIERARCHY)
	rm -f $(HIERARCHY)/gme_top.spef $(HIERARCHY)/gme_top.v
	HIERARCHY_OUT=$(HIERARCHY) HIERARCHY_STEP=parasitics HIERARCHY_DB=$(HIERARCHY_TOP_DB) \
	  HIERARCHY_SPEF_OUT=$(HIERARCHY)/gme_top.spef HIERARCHY_NETLIST_OUT=$(HIERARCHY)/gme_top.v \
	  HIERARCHY_LIBS="$(HIERARCHY_KIT_LIBS)/fakeram_256x64.lib $(subst $$corner,ss,$(HIERARCHY_TILE_LIB))" \
	  $(HIERARCHY_OPENROAD) $(HIERARCHY_SCRIPT) > $(HIERARCHY)/parasitics.log 2>&1 \
	  || { tail -n 20 $(HIERARCHY)/parasitics.log; echo "HIERARCHY FAIL"; exit 1; }
	$(call hierarchy_timing,$(HIERARCHY_DESIGN),$(HIERARCHY))
	$(call hierarchy_compare,$(HIERARCHY)); status=$$?; sed -n '/^flat \|^error/,$$p' $(HIERARCHY)/compare.log; \
	  test $$status -eq 0

# A two-tile case with hand-written netlists and parasitics. Its tile model is
# written here, once as is and once with the setup and hold checks of
# chain_in_data[0] 30 ps kinder. The first must pass. The second must fail
# on that pin of both tiles and on tile 0's chain_out_data[0], whose worst
# path ends there, and on no other pin.
hierarchy-bad:
	rm -rf $(HIERARCHY)/case_good $(HIERARCHY)/case_bad
	mkdir -p $(HIERARCHY)/case_good $(HIERARCHY)/case_bad
	for corner in ss ff; do \
	  for variant in good:0 bad:-30; do \
	    folder=$(HIERARCHY)/case_$${variant%:*}; \
	    CASE_CORNER=$$corner CASE_LIB=$$folder/hierarchy_block_$$corner.lib CASE_OFFSET=$${variant#*:} CASE_PIN='chain_in_data[0]' \
	      $(HIERARCHY_STA) $(HIERARCHY_CASE)/hierarchy_model.tcl > $$folder/model_lib_$$corner.log 2>&1 \
	      || { tail -n 20 $$folder/model_lib_$$corner.log; exit 1; }; \
	  done; \
	done
	$(call hierarchy_timing,$(HIERARCHY_CASE_DESIGN) HIERARCHY_TILE_LIB=$(HIERARCHY)/case_good/hierarchy_block_$$corner.lib,$(HIERARCHY)/case_good)
	$(call hierarchy_timing,$(HIERARCHY_CASE_DESIGN) HIERARCHY_TILE_LIB=$(HIERARCHY)/case_bad/hierarchy_block_$$corner.lib,$(HIERARCHY)/case_bad)
	$(call hierarchy_compare,$(HIERARCHY)/case_good); status=$$?; grep '^ss \|^ff \|^HIERARCHY\|^error' $(HIERARCHY)/case_good/compare.log; \
	  test $$status -eq 0
	! $(call hierarchy_compare,$(HIERARCHY)/case_bad)
	sed -n '/^model against/,$$p' $(HIERARCHY)/case_bad/compare.log
	grep -q '^ss setup .* over 10 ps *3  FAIL$$' $(HIERARCHY)/case_bad/compare.log
	grep -q '^ff hold .* over 10 ps *3  FAIL$$' $(HIERARCHY)/case_bad/compare.log
	test $$(grep -cE '^  tile_(0/chain_out|[01]/chain_in)_data\[0\] .* \+3[0-9]\.[0-9]{2}$$' $(HIERARCHY)/case_bad/compare.log) -eq 6
	grep -q '^HIERARCHY FAIL$$' $(HIERARCHY)/case_bad/compare.log
