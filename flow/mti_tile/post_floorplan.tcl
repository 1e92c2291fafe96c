# Tile floorplan hook

# Swap in scan flops before placement, so that the placer sees their size
source $::env(MTI_FLOW_COMMON)/scan.tcl
scan::swap scan_en
