# Tile clock tree and routing settings

# Repair after the tree in a hook of its own, which reads the constraints
# again so that the port delays follow the tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(MTI_TILE_FLOW)/post_cts.tcl
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 10
