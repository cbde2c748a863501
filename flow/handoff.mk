HANDOFF := $(BUILD)/handoff
HANDOFF_LOGS := $(HANDOFF)/logs
HANDOFF_SIGNOFF := $(BUILD)/signoff
HANDOFF_OPENROAD := openroad -exit -no_init -threads 2
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift
handoff_upper = $(subst s,S,$(subst t,T,$(subst f,F,$(1))))

# hand-off file=file of the finished build that it copies
HANDOFF_COPIES := \
  gme_tile.gds=$(TILE)/6_final.gds \
  gme_tile.lef=$(TILE)/views/gme_tile.lef \
  gme_tile.v=$(TILE)/6_final.v \
  $(foreach corner,$(HANDOFF_CORNERS),gme_tile_$(corner).lib=$(TILE)/views/gme_tile_$(corner).lib) \
  $(foreach corner,$(HANDOFF_CORNERS),gme_tile_$(corner).spef=$(TILE)/views/gme_tile_$(corner).spef) \
  gme_top.gds=$(TOP)/6_final.gds \
  gme_top.v=$(TOP)/6_final.v

# hand-off file=file that it is made from
handoff_sdc = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(1)_$(mode)_$(corner).sdc=$(HANDOFF_SIGNOFF)/$(1)/timing/$(mode)/$(call handoff_upper,$(corner))/effective.sdc))
HANDOFF_BUILT := \
  $(foreach corner,$(HANDOFF_CORNERS),gme_top_$(corner).spef=$(TOP)/6_final.odb) \
  $(call handoff_sdc,gme_tile) \
  $(call handoff_sdc,gme_top) \
  gme_tile_blackbox.v=$(TILE)/6_final.v

# Sign-off must have judged the same netlists, or its SDC names registers
# that the shipped netlists may not have.
HANDOFF_SIGNOFF_NETLISTS := $(foreach level,gme_tile gme_top,$(HANDOFF_SIGNOFF)/$(level)/layout/final.v)
handoff_same_netlist = cmp -s $(HANDOFF_SIGNOFF)/$(1)/layout/final.v $(2) \
  || { echo "handoff: $(HANDOFF_SIGNOFF)/$(1) was signed off on another netlist than $(2)"; exit 1; }
HANDOFF_INPUTS := $(sort $(foreach pair,$(HANDOFF_COPIES) $(HANDOFF_BUILT),$(lastword $(subst =, ,$(pair))))) \
                  $(HANDOFF_SIGNOFF_NETLISTS) $(HIERARCHY_SCRIPT)

# $(call handoff_units,level,libraries beside the kit's)
HANDOFF_STA := sta -no_init -exit -threads 2
HANDOFF_KIT_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM
handoff_units = $(HANDOFF_STA) <(echo 'suppress_msg 1212; \
  foreach lib [concat [glob $(HANDOFF_KIT_LIBS)/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{R,L,SL}VT_SS_nldm_*] {$(2)}] { \
    read_liberty $$lib }; \
  foreach {to from} {$(subst =, ,$(call handoff_sdc,$(1)))} { \
    read_verilog $(HANDOFF)/$(1).v; link_design $(1); \
    set_cmd_units -time ns -capacitance fF; read_sdc $$from; \
    set_cmd_units -time ps -capacitance fF; write_sdc -no_timestamp $(HANDOFF)/$$to }') \
  > $(HANDOFF_LOGS)/$(1)_sdc.log 2>&1; \
  ! grep -A 3 '^Error' $(HANDOFF_LOGS)/$(1)_sdc.log || { echo "handoff: the SDC files of $(1) were not written"; exit 1; }; \
  for file in $(foreach pair,$(call handoff_sdc,$(1)),$(HANDOFF)/$(firstword $(subst =, ,$(pair)))); do \
    test -s $$file || { echo "handoff: $$file was not written"; exit 1; }; \
  done; \
  echo "handoff: SDC files of $(1) written in ps and fF"

.PHONY: handoff handoff-ports

# The flow's databases are read as files and never made here, so none of
# them is a prerequisite. A missing one stops the target before it writes.
handoff:
	@missing=0; \
	for file in $(HANDOFF_INPUTS); do \
	  test -f $$file || { echo "handoff: missing input $$file"; missing=1; }; \
	done; \
	test $$missing -eq 0 || { echo "handoff: build the final databases and run sign-off with make signoff first"; exit 1; }
	@$(call handoff_same_netlist,gme_tile,$(TILE)/6_final.v)
	@$(call handoff_same_netlist,gme_top,$(TOP)/6_final.v)
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF_LOGS)

# copies
	@for pair in $(HANDOFF_COPIES); do \
	  cp $${pair#*=} $(HANDOFF)/$${pair%%=*} || exit 1; \
	done

# The top's flow writes no SPEF of its final database, so the top is
# extracted here by the hierarchy check's own step, which wrote the
# gme_top.spef that the check judged. The netlist of that session must equal
# the shipped one, or the SPEF could name nets that the netlist lacks. The
# kit has one set of extraction rules, so one file serves every corner.
	HIERARCHY_STEP=parasitics HIERARCHY_OUT=$(HANDOFF_LOGS) HIERARCHY_DB=$(TOP)/6_final.odb HIERARCHY_LIBS= \
	  HIERARCHY_SPEF_OUT=$(HANDOFF)/gme_top_ss.spef HIERARCHY_NETLIST_OUT=$(HANDOFF_LOGS)/gme_top_extracted.v \
	  $(HANDOFF_OPENROAD) $(HIERARCHY_SCRIPT) > $(HANDOFF_LOGS)/gme_top_extract.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_LOGS)/gme_top_extract.log; echo "handoff: extraction of $(TOP)/6_final.odb failed"; exit 1; }
	@grep -q '^parasitics of gme_top extracted' $(HANDOFF_LOGS)/gme_top_extract.log \
	  || { echo "handoff: $(TOP)/6_final.odb has no routes to extract"; exit 1; }
	@cmp -s $(HANDOFF_LOGS)/gme_top_extracted.v $(TOP)/6_final.v \
	  || { echo "handoff: the extraction renamed nets of $(TOP)/6_final.v, so its SPEF would not match that netlist"; exit 1; }
	rm $(HANDOFF_LOGS)/gme_top_extracted.v
	cp $(HANDOFF)/gme_top_ss.spef $(HANDOFF)/gme_top_tt.spef
	cp $(HANDOFF)/gme_top_ss.spef $(HANDOFF)/gme_top_ff.spef

# Sign-off writes each mode's constraints out as plain SDC, with the port
# delays that flow.sdc takes from /opt/signoff/sdc.tcl as numbers and one
# reference register for each corner. It writes them in ns and names no unit,
# so they are written again here in ps and fF, the units of the kit's Liberty.
	@$(call handoff_units,gme_tile,)
	@$(call handoff_units,gme_top,$(HANDOFF_KIT_LIBS)/fakeram_256x64.lib $(HANDOFF)/gme_tile_ss.lib)

# black box of the tile
	tclsh flow/gme_tile/port_declaration.tcl $(TILE)/6_final.v gme_tile $(HANDOFF)/gme_tile_blackbox.v
	$(MAKE) --no-print-directory handoff-ports

# manifest, written last
	@cd $(HANDOFF) && { \
	  printf '%-26s %-60s %s\n' file source sha256; \
	  for pair in $(HANDOFF_COPIES) $(HANDOFF_BUILT); do \
	    printf '%-26s %-60s %s\n' $${pair%%=*} $${pair#*=} $$(sha256sum $${pair%%=*} | cut -d ' ' -f 1); \
	  done; } > MANIFEST.tmp && mv MANIFEST.tmp MANIFEST
	@echo "handoff: $$(($$(wc -l < $(HANDOFF)/MANIFEST) - 1)) files in $(HANDOFF), listed in $(HANDOFF)/MANIFEST"

# The black box must parse, and must agree with the shipped LEF and each
# Liberty view by the views' own check: signal pins bit by bit with their
# directions, VDD and VSS as supplies and pg_pin groups, and the clock axis.
HANDOFF_BLACKBOX ?= $(HANDOFF)/gme_tile_blackbox.v
HANDOFF_PORTS_LEF ?= $(HANDOFF)/gme_tile.lef
HANDOFF_PORTS_LIBS ?= $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/gme_tile_$(corner).lib)
HANDOFF_PORTS := $(HANDOFF_LOGS)/ports

handoff-ports:
	mkdir -p $(HANDOFF_PORTS)
	iverilog -o /dev/null $(HANDOFF_BLACKBOX)
	$(call TILE_VIEW_CHECK,gme_tile,$(HANDOFF_BLACKBOX),$(HANDOFF_PORTS_LEF),$(HANDOFF_PORTS_LIBS)) \
	  > $(HANDOFF_PORTS)/agreement.log 2>&1; status=$$?; \
	  grep '^views \|^  \|^VIEWS' $(HANDOFF_PORTS)/agreement.log || tail -n 20 $(HANDOFF_PORTS)/agreement.log; \
	  test $$status -eq 0 && grep -q '^VIEWS PASS$$' $(HANDOFF_PORTS)/agreement.log
