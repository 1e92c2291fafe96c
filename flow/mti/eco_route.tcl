# Detailed route of the ECO on mti, in a session of its own

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_grt.odb 5_4_eco_grt.sdc
source $::env(MTI_FLOW_DIR)/clock_report.tcl
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# Every signal net is unwired and has its guides from the ECO session
set unguided 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    error "eco_route: [$net getName] is wired already"
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
    incr unguided
  }
}
if {$unguided} {
  error "eco_route: $unguided nets with two pins or more have no guide"
}

# Route with the flow's settings, as its detailed-route step does
set_thread_count $::env(NUM_CORES)
detailed_route -output_drc $::env(REPORTS_DIR)/5_5_eco_route_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
if {![design_is_routed]} {
  error "eco_route: nets left unrouted"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Write the routed database before extraction. The extractor puts each
# net's wire in order, which drops the router's patches and some wire ends:
# top-14e and top-15, written after their extraction, failed sign-off with
# 25,084 minimum-area and 5,388 corner-spacing faults and 6 M2 shapes
# missing from the GDS, where the flow's own route, never written after an
# extraction, had none.
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc

# Report the result on extracted parasitics, with the constraints of the
# built tree
set ::clock_tree_built 1
read_sdc $::env(MTI_FLOW_SDC)
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_after.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_after.spef
}
mti_clock_report eco_after
report_tns -digits 1
foreach corner $::env(CORNERS) {
  report_checks -path_delay min_max -corner $corner -format end -group_path_count 3 -digits 1
}
