export PLATFORM = asap7
export DESIGN_NAME = gme_top
export DESIGN_NICKNAME = gme_top

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)

# the tile's RTL stays out: gme_tile is a black box with the hardened tile's views
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/lib/*.sv)) \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/constraints/gme_top/flow.sdc
export SYNTH_HDL_FRONTEND = slang

TILE_VIEWS ?= $(PROJECT_ROOT)/build/gme_tile/views
TILE_LEF ?= $(TILE_VIEWS)/gme_tile.lef
TILE_LIB_SS ?= $(TILE_VIEWS)/gme_tile_ss.lib

export SYNTH_BLACKBOXES = gme_tile
export ADDITIONAL_LEFS = $(TILE_LEF) $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(TILE_LIB_SS) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# synthesis at the slow corner
export CORNER = WC

# adders as in the tile
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# LVT first gives the flops their flavour, and RVT stays loaded for the clock
# gate wrapper and the port drivers. SLVT is loaded but left out of synthesis
# and repair (DONT_USE_CELLS below), since the top meets the period at
# placement without it. It is there for the clock tree's flavour swaps on the
# routed top: with L and R alone a tree buffer can only be slowed, and the
# tile pins of run D1 (33.9 ps apart on the routes) kept 18.8 ps after the
# swaps, with the latest pins already on L.
export ASAP7_USE_VT = LVT RVT SLVT

export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# DFFHQx4 has no scan twin, so every flop must map to DFFHQN. The platform
# assigns this list after the design's settings, hence the override.
override DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_SL
export DONT_USE_CELLS
