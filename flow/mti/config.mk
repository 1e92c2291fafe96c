# Fredericia-MTI top level

export DESIGN_NAME     = mti
export DESIGN_NICKNAME = mti
export PLATFORM        = asap7

MTI_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export MTI_FLOW_DIR := $(MTI_ROOT)/flow/mti
export MTI_FLOW_COMMON := $(MTI_ROOT)/flow/common
# The tile's views, committed beside the flow (make tile-views-commit), so
# that the top can be built beside the tile
TILE_VIEWS = $(MTI_ROOT)/views/mti_tile
SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
            $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# Libraries as in the tile, with the tile's and the SRAMs' views at each corner.
# The SRAMs have a typical view only, which the constraints derate.
export ASAP7_USE_VT   = LVT RVT SLVT
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_VIEWS)/mti_tile_slow.lib $(SRAM_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_VIEWS)/mti_tile_fast.lib $(SRAM_LIBS)

# Synthesis at the slow corner with Yosys's own adders
export CORNER             = WC
export SYNTH_HDL_FRONTEND = slang

# The tiles are black boxes. Their Liberty view has none of the tile's
# parameters, so the tile's own RTL stays out when the view is read. A
# synthesis without the views (SYNTH_BLACKBOXES = mti_tile) takes the ports
# from that RTL instead.
RTL_FILES = $(sort $(wildcard $(MTI_ROOT)/rtl/*.sv))
ifneq ($(filter mti_tile,$(SYNTH_BLACKBOXES)),)
export VERILOG_FILES = $(RTL_FILES)
else
export VERILOG_FILES = $(filter-out %/mti_tile.sv,$(RTL_FILES))
endif
export SDC_FILE           = $(MTI_ROOT)/constraints/mti.sdc
export ADDER_MAP_FILE    :=
export SYNTH_ARGS         = -noabc

# The result queues (8 x 516 bits) are flip-flops by design
export SYNTH_MEMORY_MAX_BITS = 8192

# Tiles and SRAMs
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(TILE_VIEWS)/mti_tile.lef
export ADDITIONAL_LIBS = $(SRAM_LIBS) $(TILE_VIEWS)/mti_tile.lib

# Outline
# A tile of 91.584 x 95.040 um gives rows 106.944 um apart (11.904 um
# channels) and a stack of 415.872 um, centred in 420 um. Two tile columns
# leave 96.8 um of a 280 um width for the spine and its channels, which puts
# the keep-out (x 105 to 119 um) in the spine and the outline at 1.5:1.
# The core is inset by 10 sites and 4 rows, because pdngen turns every strap
# and rail that reaches the die edge into a supply pin. Only M9 reaches it.
export DIE_AREA  = 0 0 280 420
export CORE_AREA = 0.54 1.08 279.46 418.92

# Floorplan
export FOOTPRINT_TCL       = $(MTI_FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL  = $(MTI_FLOW_DIR)/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(MTI_FLOW_DIR)/macro_place.tcl
export PDN_TCL             = $(MTI_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL        = $(MTI_FLOW_DIR)/post_pdn.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
# The spine's logic fills about 15% of its free area, so the placer's
# routability mode, which took three quarters of the placement time, is off.
export PRE_GLOBAL_PLACE_TCL   = $(MTI_FLOW_DIR)/place.tcl
export POST_GLOBAL_PLACE_TCL  = $(MTI_FLOW_DIR)/post_global_place.tcl
export PRE_RESIZE_TCL         = $(MTI_FLOW_DIR)/pre_resize.tcl
export POST_RESIZE_TCL        = $(MTI_FLOW_DIR)/post_resize.tcl
export PRE_DETAIL_PLACE_TCL   = $(MTI_FLOW_DIR)/pre_detail_place.tcl
export PLACE_DENSITY          = 0.55
export GPL_ROUTABILITY_DRIVEN = 0

# The result port's output register beside the res_* pins, at the west end
# of their channel, on a clock tap of its own (place.tcl, strays.tcl,
# pre_cts.tcl). Off: at placement, with ideal clocks, it read res_ready into
# the register at +58.4 ps and res_data at +175.2 ps (top-23's placement:
# +6.1 and +4.6 ps), but after the global route's balancing the clock's
# latest sinks stayed at 672.3 ps, against 595 ps (top-26, runs/top.rst)
export MTI_PORT_REGISTER = 0

# Stitch scan after global placement, buffering scan_out[8], which is tied
# low until then, as buffer_ports does the other ports
export MTI_PORT_BUFFER = BUFx2_ASAP7_75t_L

# Clock tree, routing and final stages
include $(MTI_FLOW_DIR)/backend.mk
