# Floorplan hook of mti

# Block the keep-out
source $::env(MTI_FLOW_DIR)/keepout.tcl

# Swap in scan flops before placement, so that the placer sees their size
source $::env(MTI_FLOW_COMMON)/scan.tcl
scan::swap scan_en
