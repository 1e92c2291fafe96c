# After the final report of mti

# Read the extracted parasitics into each corner, since the flow read them
# once, which leaves the fast corner's hold a few ps off
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# Report slack at each corner and the clock on extracted parasitics
foreach corner $::env(CORNERS) {
  puts "final: worst paths at the $corner corner"
  report_checks -path_delay min_max -corner $corner -format end -group_path_count 1 -digits 1
}
report_tns -digits 1
source $::env(MTI_FLOW_DIR)/clock_report.tcl
mti_clock_report final
