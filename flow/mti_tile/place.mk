# Tile placement settings

export PLACE_DENSITY = 0.66

# Stitch scan after global placement, buffering scan_out as buffer_ports does
# the other ports
export MTI_PORT_BUFFER = BUFx2_ASAP7_75t_L
export POST_GLOBAL_PLACE_TCL = $(MTI_TILE_FLOW)/post_global_place.tcl
export POST_RESIZE_TCL = $(MTI_TILE_FLOW)/post_resize.tcl
export POST_DETAIL_PLACE_TCL = $(MTI_TILE_FLOW)/post_place.tcl
