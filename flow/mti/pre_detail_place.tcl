# Before legalization of mti

# Keep legalization from dropping cells into the channels
source $::env(MTI_FLOW_DIR)/strays.tcl
mti_guard_legalization
