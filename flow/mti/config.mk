# Fredericia-MTI top level

export DESIGN_NAME     = mti
export DESIGN_NICKNAME = mti
export PLATFORM        = asap7

MTI_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export MTI_FLOW_DIR := $(MTI_ROOT)/flow/mti
TILE_VIEWS = $(MTI_ROOT)/build/mti_tile/views

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES      = $(sort $(wildcard $(MTI_ROOT)/rtl/*.sv))
export SDC_FILE           = $(MTI_ROOT)/constraints/mti.sdc
export CORNER             = WC

# The result queues (8 x 516 bits) are flip-flops by design
export SYNTH_MEMORY_MAX_BITS = 8192

# Tiles and SRAMs
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(TILE_VIEWS)/mti_tile.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                         $(TILE_VIEWS)/mti_tile.lib

# Outline
# Width is two tile columns, two 12 um channels and a 72 um spine, which
# puts the keep-out (40% of the width, 7 um half size) inside the spine.
# Height is four tile rows and three 12 um channels, plus 2 um margins.
export DIE_AREA  = 0 0 256 400
export CORE_AREA = 0 1.08 256 398.92

# Floorplan
export FOOTPRINT_TCL       = $(MTI_FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL  = $(MTI_FLOW_DIR)/keepout.tcl
export MACRO_PLACEMENT_TCL = $(MTI_FLOW_DIR)/macro_place.tcl
export PDN_TCL             = $(MTI_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL        = $(MTI_FLOW_DIR)/post_pdn.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement

export PLACE_DENSITY        = 0.55
