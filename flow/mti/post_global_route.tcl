# After global routing of mti

# Report the clock and the slack on global-route parasitics
source $::env(MTI_FLOW_DIR)/clock_report.tcl
mti_clock_report global_route
