# Tile clock tree and routing settings

# Build the tree from BUFx16f in clusters of up to 30 sinks within 60 um,
# with clock wires estimated on M5
export PRE_CTS_TCL = $(MTI_TILE_FLOW)/pre_cts.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list BUFx16f_ASAP7_75t_L \
	-sink_clustering_size 30 -sink_clustering_max_diameter 60

# Repair after the tree in a hook of its own, which reads the constraints
# again so that the port delays follow the tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(MTI_TILE_FLOW)/post_cts.tcl
export SETUP_SLACK_MARGIN = 10

# Repair hold to 20 ps. The macro's flat timing reads hold inside the tile
# 4 to 6 ps worse than the tile alone, and a 15 ps margin left +6.2 ps at
# sign-off.
export HOLD_SLACK_MARGIN = 20
