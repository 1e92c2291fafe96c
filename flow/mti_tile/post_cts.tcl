# Tile clock tree hook

# Read the constraints again now that the tree is built, so that the port
# delays count from the mean arrival of clk, then repair and legalize. The
# flow has unset SDC_FILE by this stage, and the constraints find their
# shared part beside it.
set ::clock_tree_built 1
set ::env(SDC_FILE) $::env(MTI_FLOW_SDC)
read_sdc $::env(MTI_FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement

# Keep SLVT within its share after repair
source $::env(MTI_FLOW_COMMON)/vt_plan.tcl
if {[vt::limit 27.0 30.0]} { detailed_placement }
puts [vt::report cts]
