# Extraction of the routed mti

# Drop rst_n's input delays from the stage's constraints. They are the test
# modes' (post_global_route.tcl), which reading the mission constraints again
# does not remove, and unset_input_delay leaves a delay with a reference pin:
# rst_n read -312.9 ps against its 889 ps bound at top-22's global route,
# from a 400 ps input delay that the mission constraints do not set.
set stream [open $::env(RESULTS_DIR)/5_1_grt.sdc]
set lines [split [read $stream] \n]
close $stream
set stream [open $::env(RESULTS_DIR)/5_4_eco.sdc w]
foreach line $lines {
  if {![regexp {^set_input_delay .*\[get_ports \{rst_n\}\]} $line]} {
    puts $stream $line
  }
}
close $stream

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_4_eco.sdc
source $::env(MTI_FLOW_DIR)/clock_report.tcl

# Extract the routed wires for eco_vt.tcl, which swaps cells in a session
# of its own. The extractor puts each net's wire in order, which drops the
# router's patches and some wire ends, so a database written after it
# failed sign-off with 25,084 minimum-area and 5,388 corner-spacing faults
# (top-14e and top-15).
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_before.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_before.spef
}

# Read the constraints with the built tree, so that the port delays count
# from the mean arrival of clk. The reference register is chosen when the
# constraints are read, so the routed parasitics come first: read before
# them, they put the result port 9.2 ps and an input's hold at FF 8.6 ps
# more kindly than sign-off on top-32.
set ::clock_tree_built 1
set ::env(SDC_FILE) $::env(MTI_FLOW_SDC)
read_sdc $::env(MTI_FLOW_SDC)
set_propagated_clock [all_clocks]

# Report the routed clock and slack
mti_clock_report eco_before
report_tns -digits 1
foreach corner $::env(CORNERS) {
  report_checks -path_delay min_max -corner $corner -format end -group_path_count 3 -digits 1
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
