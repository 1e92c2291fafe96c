# Fredericia-MTI tile flow settings

MTI_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export MTI_CONSTRAINTS = $(MTI_ROOT)/constraints
export MTI_FLOW_COMMON = $(MTI_ROOT)/flow/common
export MTI_TILE_FLOW = $(MTI_ROOT)/flow/mti_tile

# Design
export PLATFORM = asap7
export DESIGN_NAME = mti_tile
export DESIGN_NICKNAME = mti_tile
export VERILOG_FILES = $(addprefix $(MTI_ROOT)/,$(shell python3 $(MTI_FLOW_COMMON)/design_files.py $(MTI_ROOT)/designs/mti_tile.json))
export SDC_FILE = $(MTI_CONSTRAINTS)/mti_tile.sdc
export MTI_FLOW_SDC = $(MTI_CONSTRAINTS)/mti_tile.sdc

# Libraries: LVT comes first, so flops, clock buffers, taps and ties are LVT
export ASAP7_USE_VT = LVT RVT SLVT
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)

# Synthesis at the slow corner, with Yosys's own adders and hierarchy kept
export CORNER = WC
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export POST_SYNTH_TCL = $(MTI_FLOW_COMMON)/synth_report.tcl

# Floorplan: 80.064 x 90.048 um, a multiple of 0.576 um wide and 0.192 um tall,
# with the core inset by whole sites and rows
export DIE_AREA = 0 0 80.064 90.048
export CORE_AREA = 1.080 1.080 78.984 88.830
export FOOTPRINT_TCL = $(MTI_TILE_FLOW)/pins.tcl
export PDN_TCL = $(MTI_TILE_FLOW)/pdn.tcl
export POST_FLOORPLAN_TCL = $(MTI_TILE_FLOW)/post_floorplan.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement
export PLACE_DENSITY = 0.66
export POST_GLOBAL_PLACE_TCL = $(MTI_TILE_FLOW)/post_global_place.tcl
export POST_RESIZE_TCL = $(MTI_TILE_FLOW)/post_resize.tcl
export POST_DETAIL_PLACE_TCL = $(MTI_TILE_FLOW)/post_place.tcl

# Clock tree and repair
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(MTI_TILE_FLOW)/post_cts.tcl
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 10
