# Timing ECO of the routed mti

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_4_eco.sdc
source $::env(MTI_FLOW_DIR)/clock_report.tcl
source $::env(MTI_FLOW_COMMON)/vt_plan.tcl
set block [ord::get_db_block]

# Read the routed parasitics, then the constraints with the built tree, as
# eco.tcl does
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_before.spef
}
set ::clock_tree_built 1
set ::env(SDC_FILE) $::env(MTI_FLOW_SDC)
read_sdc $::env(MTI_FLOW_SDC)
set_propagated_clock [all_clocks]
set before [vt::census]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Change only threshold voltages. A swap keeps the cell's footprint and
# pins, so every wire stays as routed. The earlier ECO added and moved cells
# and then routed the whole top again, which took 1 h 35 min and left
# top-21 at -620.4 ps instead of -83.2 ps, from detours. With the vt_swap
# sequence alone the repair still sized 3 cells up and swapped the pins of
# one (a trial on top-21's route), which broke the placement check, so the
# other moves are barred by name. The router's callback on a swap crashes
# unless an incremental global route is open (signal 11 in
# GlobalRouter::addDirtyNet). That route is never ended, so no wire changes.
global_route -start_incremental -allow_congestion
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -setup -sequence vt_swap -setup_margin 0 -repair_tns 100 -skip_pin_swap \
  -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_size_down -skip_last_gasp -verbose

# Slew and capacitance: the routed nets of the result collector's entries
# ran longer than the repair at global route estimated, and top-22 went to
# sign-off with 40 pins over the slew limit at SS. Their drivers take a
# faster flavour.
source $::env(MTI_FLOW_DIR)/eco_swaps.tcl
set slew_swaps [mti_eco::repair_slew]

# Hold is repaired at global route, with hold cells; the routed clock
# spreads wider than its global routes (top-22: 97.4 ps of skew at global
# route, 123.3 ps routed), and 31 endpoints missed hold by up to 12.7 ps at
# FF at sign-off. Slowing every cell of a failing path that kept 30 ps of
# setup on its own took a trial on top-21's route from -83.2 ps to
# -1,129.0 ps of setup, since many cells of one path were slowed at once.
# Here one cell a path is slowed a round, each timed after the swaps before
# it, and taken back unless 20 ps of setup slack is left through it.
set hold_swaps [mti_eco::repair_hold 3.0 20.0 4]
puts "eco_vt: $slew_swaps swaps for slew, $hold_swaps for hold"
set after [vt::census]
puts "eco_vt: cells by flavour before [dict get $before SL]/[dict get $before L]/[dict get $before R], after [dict get $after SL]/[dict get $after L]/[dict get $after R] (SLVT/LVT/RVT), SLVT [format %.1f [vt::share $after]]%"
check_placement

# List the swaps for eco_apply.tcl, which makes them on the routed database
# in a session without the router. In this session the incremental route
# that the swaps need took the wires off every net on a swapped cell
# (1,977 nets on top-22), so this database is not written.
set stream [open $::env(RESULTS_DIR)/5_5_eco_swaps.txt w]
set swaps 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $masters [$inst getName]] && [dict get $masters [$inst getName]] ne $master} {
    puts $stream "[$inst getName] $master"
    incr swaps
  }
}
close $stream
puts "eco_vt: $swaps swaps listed"
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc

# Report the result. The repair estimates the nets of the cells that it
# swaps by placement, so these figures are an estimate.
mti_clock_report eco_after
report_tns -digits 1
foreach corner $::env(CORNERS) {
  report_checks -path_delay min_max -corner $corner -format end -group_path_count 3 -digits 1
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
