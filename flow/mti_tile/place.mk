# Tile placement settings

export PLACE_DENSITY = 0.66
export POST_GLOBAL_PLACE_TCL = $(MTI_TILE_FLOW)/post_global_place.tcl
export POST_RESIZE_TCL = $(MTI_TILE_FLOW)/post_resize.tcl
export POST_DETAIL_PLACE_TCL = $(MTI_TILE_FLOW)/post_place.tcl
