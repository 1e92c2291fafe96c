# Clock tree, routing and final settings of mti

export MTI_ROOT
export MTI_FLOW_SDC = $(MTI_ROOT)/constraints/mti.sdc

# Typical libraries, read only by the views step
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(TILE_VIEWS)/mti_tile_typical.lib $(SRAM_LIBS)

# Margins of the repairs after the tree and at global route. The flow's
# floorplan stage reads SETUP_SLACK_MARGIN too, so the hooks set it. At a
# hold margin of 15 ps, 6,436 endpoints needed repair after the tree, most of
# them scan inputs, against 3,952 at 5 ps.
export MTI_SETUP_MARGIN = 10
export MTI_HOLD_MARGIN  = 5

# Clock tree. pre_cts.tcl builds the planned distribution and the tree
# builder grows the trees below its row taps and the clock gates, with no
# routing rule, from SLVT buffers like the planned ones (pre_cts.tcl). It counts the clock gates as macro sinks, and clusters them
# ten at a time within 60 um. At 20 a cluster, it stopped on an assertion
# in its sink clustering on a row tap with 18 gates (top-21); at four, skew
# after the balancing rose from 59.3 to 92.7 ps at SS (trials on top-21's
# placement).
export PRE_CTS_TCL            = $(MTI_FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL           = $(MTI_FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -apply_ndr none \
                                -buf_list BUFx12_ASAP7_75t_SL -root_buf BUFx12_ASAP7_75t_SL \
                                -macro_clustering_size 10 -macro_clustering_max_diameter 60

# Routing, in a file of its own so that a change there does not build the
# tree again
include $(MTI_FLOW_DIR)/route.mk

# Final report and GDS, merged with the routed tile
TILE_GDS ?= $(MTI_ROOT)/build/mti_tile/results/asap7/mti_tile/base/6_final.gds
export ADDITIONAL_GDS        = $(TILE_GDS)
export PRE_FINAL_REPORT_TCL  = $(MTI_FLOW_DIR)/pre_final_report.tcl
export POST_FINAL_REPORT_TCL = $(MTI_FLOW_DIR)/post_final_report.tcl
