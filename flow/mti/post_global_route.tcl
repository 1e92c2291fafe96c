# After global routing of mti

# Report the clock, the slack and the worst endpoints on global-route parasitics
source $::env(MTI_FLOW_DIR)/clock_report.tcl
mti_clock_report global_route
report_checks -path_delay max -format end -group_path_count 5 -digits 1
report_checks -path_delay min -format end -group_path_count 5 -digits 1

# Stop unless the global route ends without overflow, the repairs' routes
# included, since the detailed router clears overflow only by detours
source $::env(MTI_FLOW_DIR)/overflow_check.tcl
mti_overflow_check $::env(REPORTS_DIR)
