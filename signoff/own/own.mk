OWN := $(BUILD)/own
OWN_KIT := $(FLOW_HOME)/platforms/asap7
OWN_ICG_MODEL := $(OWN_KIT)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
OWN_RAM_MODEL := $(OWN_KIT)/verilog/fakeram_256x64.v
OWN_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
OWN_CASE ?= config

.PHONY: fourstate fourstate-bad

# Icarus cannot parse the edge path in the RAM model's specify block, so it
# reads a run-time copy without that one line.
$(OWN)/fourstate/fakeram_256x64.v: $(OWN_RAM_MODEL)
	@test -n "$(FLOW_HOME)" || { echo "FLOW_HOME is not set"; exit 1; }
	mkdir -p $(@D)
	sed '/posedge clk \*> rd_out/d' $< > $@
	test $$(diff $< $@ | grep -c '^<') -eq 1

# four-state simulation of gme_top from power-on reset
OWN_FOURSTATE_MODELS := -l $(OWN)/fourstate/fakeram_256x64.v -l $(OWN_ICG_MODEL)
OWN_FOURSTATE_RUN = vvp -n $< +case=$(OWN_CASE) +icg_model=$(OWN_ICG_MODEL) +ram_model=$(OWN_RAM_MODEL)

$(OWN)/fourstate/design.vvp: $(OWN_RTL) tb/fourstate_tb.sv $(OWN)/fourstate/fakeram_256x64.v
	rm -f $@
	iverilog -g2012 -s fourstate_tb -o $@ $(OWN_RTL) tb/fourstate_tb.sv $(OWN_FOURSTATE_MODELS) > $(@:.vvp=.build.log) 2>&1 \
	  || { grep -v 'sorry: ifnone' $(@:.vvp=.build.log); exit 1; }

fourstate: $(OWN)/fourstate/design.vvp
	$(OWN_FOURSTATE_RUN) > $(OWN)/fourstate/design.log 2>&1; status=$$?; cat $(OWN)/fourstate/design.log; \
	test $$status -eq 0 && test "$$(grep '^FOURSTATE' $(OWN)/fourstate/design.log | tail -n 1)" = "FOURSTATE PASS"

# The same bench on a copy of the RTL whose output sidebands have no reset:
# it must report m_mf_tlast unknown after release.
$(OWN)/fourstate/bad.vvp: $(OWN_RTL) tb/fourstate_tb.sv $(OWN)/fourstate/fakeram_256x64.v tests/cases/own/fourstate_bad.patch
	rm -rf $@ $(OWN)/fourstate/bad
	mkdir -p $(OWN)/fourstate/bad
	cp --parents $(OWN_RTL) $(OWN)/fourstate/bad
	patch -p1 -d $(OWN)/fourstate/bad < tests/cases/own/fourstate_bad.patch
	iverilog -g2012 -s fourstate_tb -o $@ $(addprefix $(OWN)/fourstate/bad/,$(OWN_RTL)) tb/fourstate_tb.sv \
	  $(OWN_FOURSTATE_MODELS) > $(@:.vvp=.build.log) 2>&1 \
	  || { grep -v 'sorry: ifnone' $(@:.vvp=.build.log); exit 1; }

fourstate-bad: $(OWN)/fourstate/bad.vvp
	$(OWN_FOURSTATE_RUN) > $(OWN)/fourstate/bad.log 2>&1; status=$$?; cat $(OWN)/fourstate/bad.log; \
	test $$status -ne 0
	grep -q '^FOURSTATE FAIL edge .*m_mf_tlast x' $(OWN)/fourstate/bad.log

# Scan shift through every chain of a level's netlist. The newest database
# of each level is taken unless one is named.
OWN_OPENROAD := openroad -exit -no_init -threads 2
OWN_TILE_DB ?= $(lastword $(wildcard build/gme_tile/5_place.odb build/gme_tile/6_final.odb))
OWN_TOP_DB ?= $(lastword $(wildcard build/gme_top/5_place.odb build/gme_top/6_final.odb))
OWN_TILE_LIB ?= build/gme_tile/views/gme_tile_ss.lib
OWN_TILE_LIB_FF ?= build/gme_tile/views/gme_tile_ff.lib
OWN_CELL_MODELS := $(addprefix $(OWN_KIT)/verilog/stdcell/asap7sc7p5t_, \
  AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v OA_RVT_TT_201020.v SIMPLE_RVT_TT_201020.v SEQ_RVT_TT_220101.v)

.PHONY: scan-shift-tile scan-shift-top scan-shift-bad targets-tile targets-top targets-bad targets-top-bad

# The kit models only its RVT cells, so each flavour gets a renamed copy.
# Flop outputs get 10 ps, so that a flop behind a clock gate or buffer, whose
# edge comes a few zero-delay steps later, still takes its neighbour's old value.
$(OWN)/cells/asap7_cells.v: $(OWN_CELL_MODELS)
	mkdir -p $(@D)
	for flavour in R L SL; do \
	  sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" \
	      -e 's/^\(\s*\)buf (\(QN\?\), \(int_fwire_IQN\?\));/\1buf #0.01 (\2, \3);/' $^; \
	done > $@
	test $$(grep -c 'buf #0.01' $@) -eq 69

# The databases are read, never made here: the flow's own rules build them.
# $(call own_trace,folder,variables naming the level)
define own_trace
	rm -f $(1)/chains.txt $(1)/netlist.v
	mkdir -p $(1)
	$(2) OWN_OUT=$(1) $(OWN_OPENROAD) -log $(1)/chains.log signoff/own/scan_chains.tcl > /dev/null \
	  || { tail -n 30 $(1)/chains.log; exit 1; }
endef

# $(call own_shift,folder,top module,netlists)
define own_shift
	rm -f $(1)/shift.vvp
	iverilog -g2012 -s scan_shift_tb -o $(1)/shift.vvp -DSCAN_TOP=$(2) -DSCAN_CHAINS=$$(wc -l < $(1)/chains.txt) \
	  signoff/own/scan_shift_tb.sv $(3) $(OWN)/cells/asap7_cells.v > $(1)/shift.build.log 2>&1 \
	  || { grep -v 'sorry: ifnone' $(1)/shift.build.log; exit 1; }
	vvp -n $(1)/shift.vvp +chains=$(1)/chains.txt > $(1)/shift.log 2>&1; echo $$? > $(1)/shift.status
	grep '^chain\|^note\|chains,' $(1)/chains.log
	@echo "cell models: the kit's stdcell Verilog in a copy for each Vt flavour, with 10 ps on flop outputs"
	grep -v '^warning: ce_in' $(1)/shift.log
	@echo "$$(grep -c '^warning: ce_in' $(1)/shift.log) fakeram warnings of unknown addresses while shifting, in $(1)/shift.log"
endef

scan-shift-tile: $(OWN)/cells/asap7_cells.v
	@test -f "$(OWN_TILE_DB)" || { echo "no database of gme_tile"; exit 1; }
	@echo "scan shift of gme_tile from $(OWN_TILE_DB)"
	$(call own_trace,$(OWN)/gme_tile,OWN_DB=$(OWN_TILE_DB))
	$(call own_shift,$(OWN)/gme_tile,gme_tile,$(OWN)/gme_tile/netlist.v)
	test "$$(cat $(OWN)/gme_tile/shift.status)" = 0 && grep -q '^SCAN SHIFT PASS' $(OWN)/gme_tile/shift.log

scan-shift-top: $(OWN)/cells/asap7_cells.v $(OWN)/fourstate/fakeram_256x64.v
	@test -f "$(OWN_TOP_DB)" -a -f "$(OWN_TILE_DB)" || { echo "no database of gme_top or gme_tile"; exit 1; }
	@echo "scan shift of gme_top from $(OWN_TOP_DB), each tile from $(OWN_TILE_DB)"
	$(call own_trace,$(OWN)/gme_top/tile,OWN_DB=$(OWN_TILE_DB))
	$(call own_trace,$(OWN)/gme_top,OWN_DB=$(OWN_TOP_DB) OWN_TILE_CHAINS=$(OWN)/gme_top/tile/chains.txt)
	$(call own_shift,$(OWN)/gme_top,gme_top,$(OWN)/gme_top/netlist.v $(OWN)/gme_top/tile/netlist.v $(OWN)/fourstate/fakeram_256x64.v)
	test "$$(cat $(OWN)/gme_top/shift.status)" = 0 && grep -q '^SCAN SHIFT PASS' $(OWN)/gme_top/shift.log

# A chain whose second flop has its scan enable tied low must fail, and the
# chain behind a clock gate must pass.
scan-shift-bad: $(OWN)/cells/asap7_cells.v
	$(call own_trace,$(OWN)/scan_bad,OWN_NETLIST=tests/cases/own/scan_shift_bad.v OWN_TOP=scan_shift_bad)
	$(call own_shift,$(OWN)/scan_bad,scan_shift_bad,$(OWN)/scan_bad/netlist.v)
	test "$$(cat $(OWN)/scan_bad/shift.status)" != 0
	grep -q '^chain 0: .*PASS' $(OWN)/scan_bad/shift.log
	grep -q '^chain 1: .*FAIL' $(OWN)/scan_bad/shift.log

# targets that sign-off does not measure
targets-tile:
	@test -f "$(OWN_TILE_DB)" || { echo "no database of gme_tile"; exit 1; }
	mkdir -p $(OWN)/gme_tile
	@echo "targets of gme_tile from $(OWN_TILE_DB)"
	OWN_LEVEL=tile OWN_DB=$(OWN_TILE_DB) OWN_OUT=$(OWN)/gme_tile $(OWN_OPENROAD) -log $(OWN)/gme_tile/targets.log signoff/own/targets.tcl > /dev/null; \
	status=$$?; sed -n '/^target /,$$p' $(OWN)/gme_tile/targets.log | grep . || tail -n 20 $(OWN)/gme_tile/targets.log; \
	OWN_LEVEL=tile OWN_ONLY=clock OWN_CORNER=ff OWN_DB=$(OWN_TILE_DB) OWN_OUT=$(OWN)/gme_tile \
	  $(OWN_OPENROAD) -log $(OWN)/gme_tile/targets_ff.log signoff/own/targets.tcl > /dev/null; \
	status_ff=$$?; sed -n '/^target /,$$p' $(OWN)/gme_tile/targets_ff.log | grep . || tail -n 20 $(OWN)/gme_tile/targets_ff.log; \
	test $$status -eq 0 -a $$status_ff -eq 0

# The top's clock figures take the tile's own pin-to-flop range from the
# tile's database, which a failing tile target does not withhold, at the
# clock pin transition that the top's pin buffers give at each corner (the
# tile flow's TILE_CLOCK_PIN_TRANSITION_ss and _ff, to which the top's tree
# aligns its registers). The clock targets are judged at SS and again at FF,
# where the tile pins' threshold flavours do not track the slow corner's.
targets-top:
	@test -f "$(OWN_TOP_DB)" || { echo "no database of gme_top"; exit 1; }
	mkdir -p $(OWN)/gme_top
	rm -f $(OWN)/gme_top/tile_clock_ss.txt $(OWN)/gme_top/tile_clock_ff.txt
	-for point in ss:$(TILE_CLOCK_PIN_TRANSITION_ss) ff:$(TILE_CLOCK_PIN_TRANSITION_ff); do \
	  corner=$${point%:*}; \
	  OWN_LEVEL=tile OWN_ONLY=clock OWN_CORNER=$$corner OWN_DB=$(OWN_TILE_DB) OWN_OUT=$(OWN)/gme_top \
	    OWN_CLOCK_OUT=$(OWN)/gme_top/tile_clock_$$corner.txt OWN_CLOCK_TRANSITION=$${point#*:} \
	    $(OWN_OPENROAD) -log $(OWN)/gme_top/tile_clock_$$corner.log signoff/own/targets.tcl > /dev/null; \
	done
	@echo "targets of gme_top from $(OWN_TOP_DB), tiles from $(OWN_TILE_DB)"
	OWN_LEVEL=top OWN_DB=$(OWN_TOP_DB) OWN_OUT=$(OWN)/gme_top OWN_TILE_CLOCK=$(OWN)/gme_top/tile_clock_ss.txt OWN_TILE_LIB=$(OWN_TILE_LIB) \
	  $(OWN_OPENROAD) -log $(OWN)/gme_top/targets.log signoff/own/targets.tcl > /dev/null; \
	status=$$?; sed -n '/^target /,$$p' $(OWN)/gme_top/targets.log | grep . || tail -n 20 $(OWN)/gme_top/targets.log; \
	OWN_LEVEL=top OWN_ONLY=clock OWN_CORNER=ff OWN_DB=$(OWN_TOP_DB) OWN_OUT=$(OWN)/gme_top \
	  OWN_TILE_CLOCK=$(OWN)/gme_top/tile_clock_ff.txt OWN_TILE_LIB=$(OWN_TILE_LIB_FF) \
	  $(OWN_OPENROAD) -log $(OWN)/gme_top/targets_ff.log signoff/own/targets.tcl > /dev/null; \
	status_ff=$$?; sed -n '/^target /,$$p' $(OWN)/gme_top/targets_ff.log | grep . || tail -n 20 $(OWN)/gme_top/targets_ff.log; \
	test $$status -eq 0 -a $$status_ff -eq 0

# A hand-written top whose fourth stand-in tile is clocked three buffers
# later than the others must fail the tile pins' spread, and its one flop,
# clocked at the root far ahead of the tiles' flops, the skew's bound over
# the larger of its two floors and its cap (tests/cases/own: tile_pins_bad.v
# with its abstract and view; the tile's flop range in tile_pins_bad_clock.txt
# is the own script's figure for tile run R5). The note must give both floors.
targets-top-bad:
	mkdir -p $(OWN)/targets_top_bad
	! OWN_LEVEL=top OWN_ONLY=clock OWN_NETLIST=tests/cases/own/tile_pins_bad.v OWN_TOP=gme_top \
	  OWN_LEF=tests/cases/own/tile_pins_bad.lef OWN_TILE_LIB=tests/cases/own/tile_pins_bad.lib \
	  OWN_TILE_CLOCK=tests/cases/own/tile_pins_bad_clock.txt OWN_OUT=$(OWN)/targets_top_bad \
	  $(OWN_OPENROAD) -log $(OWN)/targets_top_bad/targets.log signoff/own/targets.tcl > /dev/null
	sed -n '/^target /,$$p' $(OWN)/targets_top_bad/targets.log
	grep -q '^tile_pins  *[0-9.]* ps .*FAIL' $(OWN)/targets_top_bad/targets.log
	grep -q '^skew_floor  *[0-9.]* ps  *at most [0-9.]* ps  *FAIL  (tile floor [0-9.]* ps: .*; top floor [0-9.]* ps: ' \
	  $(OWN)/targets_top_bad/targets.log
	grep -q '^skew_cap  *[0-9.]* ps .*FAIL' $(OWN)/targets_top_bad/targets.log

# a hand-written tile whose chain takes four register stages on one bit
targets-bad:
	mkdir -p $(OWN)/targets_bad
	! OWN_LEVEL=tile OWN_ONLY=chain_hop OWN_NETLIST=tests/cases/own/chain_hop_bad.v OWN_TOP=gme_tile \
	  $(OWN_OPENROAD) -log $(OWN)/targets_bad/targets.log signoff/own/targets.tcl > /dev/null
	sed -n '/^target /,$$p' $(OWN)/targets_bad/targets.log
	grep -q '^chain_hop  *4  .*FAIL' $(OWN)/targets_bad/targets.log
