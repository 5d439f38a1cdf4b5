# boldo_sce synthesis settings for ORFS

BOLDO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
KIT_DIR = $(FLOW_HOME)/platforms/asap7

export PLATFORM = asap7
export DESIGN_NAME = boldo_sce
export DESIGN_NICKNAME = boldo_sce

# Sources
# The tile's own modules are left out. slang's black box of a module that it
# has read keeps a generate loop's variable as a parameter, which the tile's
# Liberty cell does not have, so the instances bind to the Liberty cell.
ifeq ($(origin VERILOG_FILES),undefined)
export VERILOG_FILES := $(filter-out %/boldo_tile.sv %/boldo_column.sv %/boldo_requant.sv,\
  $(addprefix $(BOLDO_ROOT)/,$(shell python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $(BOLDO_ROOT)/design.json)))
endif
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(BOLDO_ROOT)/constraints/boldo_sce.func.sdc

# Library
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# Macros: the memories, and the hardened tile by its abstract
TILE_VIEWS ?= $(BOLDO_ROOT)/build/boldo_tile/views
export SYNTH_BLACKBOXES = boldo_tile
export ADDITIONAL_LEFS = $(foreach name,fakeram7_256x32 fakeram_256x128 fakeram7_64x256,$(KIT_DIR)/lef/$(name).lef) \
  $(TILE_VIEWS)/boldo_tile.lef
export ADDITIONAL_LIBS = $(foreach name,fakeram7_256x32 fakeram_256x128 fakeram7_64x256,$(KIT_DIR)/lib/NLDM/$(name).lib) \
  $(TILE_VIEWS)/boldo_tile_slow.lib

# Synthesis
# As for the tile, ABC maps the whole netlist for speed from plain gates.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Flops are named after their RTL registers and no state machine is
# recoded, so the netlist compares with the RTL register by register.
export SYNTH_CANONICALIZE_TCL = $(BOLDO_ROOT)/flow/boldo_sce/register_names.tcl

# Every module keeps its boundary, so the scan script finds the
# synchronizers by their instance paths, and the spine's per-tile registers
# are not merged into one.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
