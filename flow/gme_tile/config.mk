export PLATFORM = asap7
export DESIGN_NAME = gme_tile
export DESIGN_NICKNAME = gme_tile

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)

export VERILOG_FILES = $(PROJECT_ROOT)/rtl/lib/gme_clock_gate.sv \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/tile/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/constraints/gme_tile/flow.sdc
export SYNTH_HDL_FRONTEND = slang

# synthesis at the slow corner
export CORNER = WC

# the stock adder map (FAx1, HAxp5) and yosys's generic abc pass both leave
# slow multipliers, so abc maps the whole netlist itself
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# LVT first gives the flops their flavour. RVT stays loaded because the clock
# gate wrapper and the port drivers in the constraints name RVT cells. SLVT
# is loaded for timing repair only (see DONT_USE_CELLS in tile.mk).
export ASAP7_USE_VT = LVT RVT SLVT

export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
