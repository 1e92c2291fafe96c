# Two abutted Fredericia-MTI macros

export DESIGN_NAME     = mti_pair
export DESIGN_NICKNAME = mti_pair
export PLATFORM        = asap7

MTI_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export MTI_PAIR_FLOW_DIR := $(MTI_ROOT)/flow/mti_pair
MTI_VIEWS = $(MTI_ROOT)/build/views

# Netlist of two mti instances, the fill_out bus of the southern one on the
# fill_in bus of the northern one
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES      = $(MTI_ROOT)/rtl/mti_pair.sv
export SDC_FILE           = $(MTI_ROOT)/constraints/mti_pair.sdc

# The macro's hand-off views
export ADDITIONAL_LEFS = $(MTI_VIEWS)/mti.lef
export ADDITIONAL_LIBS = $(MTI_VIEWS)/mti_ss.lib
export ADDITIONAL_GDS  = $(MTI_VIEWS)/mti.gds

# Outline: exactly two macro outlines, one above the other
export DIE_AREA  = 0 0 256 800
export CORE_AREA = 0 0 256 800
export MACRO_PLACEMENT_TCL = $(MTI_PAIR_FLOW_DIR)/macro_place.tcl

# Nothing is routed between the instances
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
