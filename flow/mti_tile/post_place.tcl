# Tile placement summary

source $::env(MTI_FLOW_COMMON)/vt_plan.tcl

# Hold SLVT to 25% of the cells, which leaves room under the cap for later repair
set swapped [vt::limit 25.0 50.0]
if {$swapped} {
    puts "vt: $swapped SLVT cells swapped for LVT"
    detailed_placement
    estimate_parasitics -placement
}

# Report setup at the slow corner
set out [open $::env(REPORTS_DIR)/place_summary.txt w]
puts $out [vt::report placement]
puts $out [format "setup_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $out [format "setup_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
close $out
report_checks -path_delay max -corner slow -group_path_count 10 -format end > $::env(REPORTS_DIR)/place_endpoints.rpt
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/place_worst_path.rpt
