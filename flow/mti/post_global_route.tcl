# After global routing of mti

source $::env(MTI_FLOW_DIR)/clock_report.tcl
set block [ord::get_db_block]

# Balance the clock again after the flow's repairs (global_route_clock.tcl).
# The clock's cells stay FIRM through the repairs below too: let free after
# the first balancing, they moved in the test modes' and the hold repairs'
# legalization, and the flat skew at SS went from 67.0 ps to 95.2 ps.
mti_global_route_rebalance

# Repairs of the test modes and of test_mode's own net, on the global
# routes' parasitics, routed incrementally like the flow's repairs. Until
# top-21 they ran in the ECO stage after the detailed route, which then had
# to route the whole top again.
set ::clock_tree_built 1
set ::env(SDC_FILE) $::env(MTI_FLOW_SDC)
read_sdc $::env(MTI_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

# Repair slew and capacitance with test_mode free, since the flow's
# constraints hold it low and the repair then passed over its net, which
# crosses the macro to the eight tiles (top-15: 0.950 ns at SS against
# 320 ps). Repair to 20% under the limits, because the detailed route of a
# net that crosses the spine runs up to three times its placed length
# through many vias: the repaired nets into the result collector still
# reached 0.81 ns after the route.
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 20 -cap_margin 20 -verbose
set_case_analysis 0 [get_ports test_mode]

# Repair hold in the test modes too: test mode bypasses the reset
# synchronizer, so rst_n is timed as a tester input at the registers, and
# the flow's constraints drop its hold check (top-15: -13.6 ps from rst_n to
# the synchronizer's first stage in shift and capture at SS). The setup
# checks stay at the mission clock's period, tighter than the tester's.
# The hold cells that rst_n took on top-21 in the ECO stage broke its
# mission bound of 889 ps (1,489 ps at SS after the ECO's route), so the
# bound is checked below.
unset_case_analysis [get_ports test_mode]
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
unset_path_exceptions -hold -from [get_ports rst_n]
set_input_delay {*}[at_mean_arrival clk] -max 400 [get_ports rst_n]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports rst_n]
repair_timing -hold -hold_margin 10 -max_buffer_percent 2 -verbose

# Return to the mission constraints. Held at 1, scan_en opens every clock
# gate's SE pin, and OpenSTA passes no rising edge through a gate so held.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
read_sdc $::env(MTI_FLOW_SDC)
set_propagated_clock [all_clocks]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_test_repair.rpt
estimate_parasitics -global_routing

# Repair mission hold once more, since the last balancing moved groups by
# a delay buffer's step
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 2 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_hold_repair.rpt
estimate_parasitics -global_routing

# Report the clock, the slack and the worst endpoints on global-route
# parasitics, rst_n's bound among them, and let the clock's cells move again
mti_clock_report global_route
mti_clock_late_groups [mti_clock_groups $block] global_route
mti_clock_cells_hold PLACED
report_checks -path_delay max -format end -group_path_count 5 -digits 1
report_checks -path_delay min -format end -group_path_count 5 -digits 1
report_checks -path_delay max -from [get_ports rst_n] -format end -digits 1

# Stop unless the global route ends without overflow, the repairs' routes
# included (the clock's and the test modes'), since the detailed router clears overflow only by detours
source $::env(MTI_FLOW_DIR)/overflow_check.tcl
mti_overflow_check $::env(REPORTS_DIR)
