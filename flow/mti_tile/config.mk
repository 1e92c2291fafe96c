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

# Stage settings
include $(MTI_TILE_FLOW)/floorplan.mk
include $(MTI_TILE_FLOW)/place.mk
include $(MTI_TILE_FLOW)/cts.mk
