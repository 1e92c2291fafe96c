# Tile floorplan settings

# Size the core for 58% utilization with scan flops. The first synthesis at
# the slow corner gave 4,807 um2 of cells with scan flops, which needs a core
# of 8,288 um2. A die of 91.584 x 95.040 um is a multiple of 0.576 um wide and
# 0.192 um tall, so the top can place it on its track grid, and its core of
# 89.424 x 92.880 um (344 rows) holds 8,306 um2, 57.9% full.
export DIE_AREA = 0 0 91.584 95.040
export CORE_AREA = 1.080 1.080 90.504 93.960

# Place the pins, swap in scan flops and build the grid
export FOOTPRINT_TCL = $(MTI_TILE_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(MTI_TILE_FLOW)/post_floorplan.tcl
export PDN_TCL = $(MTI_TILE_FLOW)/pdn.tcl

# Route on M2 to M6
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
