# Timing ECO of the routed mti

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
source $::env(MTI_FLOW_DIR)/clock_report.tcl
source $::env(MTI_FLOW_COMMON)/vt_plan.tcl
set block [ord::get_db_block]

# Read the constraints with the built tree and the routed parasitics
set ::clock_tree_built 1
read_sdc $::env(MTI_FLOW_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_before.spef
}
set before [vt::census]

# Change only threshold voltages. A swap keeps the cell's footprint and
# pins, so every wire stays as routed. The earlier ECO added and moved
# cells and then routed the whole top again, which took 1 h 35 min and
# left top-21 at -620.4 ps instead of -83.2 ps, from detours.
# The router's callback on a swap crashes unless an incremental global
# route is open (signal 11 in GlobalRouter::addDirtyNet). The route is never
# ended, so no wire changes.
global_route -start_incremental -allow_congestion
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -setup -sequence vt_swap -setup_margin 0 -repair_tns 100 -verbose

# Slow the cells on each path that misses hold by one threshold step,
# where setup keeps 30 ps at every corner
proc slower_master {name} {
  if {[regexp {^(.*)_ASAP7_75t_SL$} $name -> base]} {
    return ${base}_ASAP7_75t_L
  }
  if {[regexp {^(.*)_ASAP7_75t_L$} $name -> base]} {
    return ${base}_ASAP7_75t_R
  }
  return ""
}

set db [ord::get_db]
set swapped 0
for {set round 1} {$round <= 6} {incr round} {
  set ends [find_timing_paths -path_delay min -slack_max 0 -group_path_count 2000 -endpoint_path_count 1]
  if {![llength $ends]} {
    break
  }

  # Read the paths before any query, which frees them
  set drivers {}
  foreach end $ends {
    foreach pin [[$end path] pins] {
      dict set drivers [get_full_name $pin] 1
    }
  }
  set count 0
  foreach name [dict keys $drivers] {
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin direction] ne "output"} {
      continue
    }
    set db_pin [sta::sta_to_db_pin $pin]
    set inst [$db_pin getInst]
    set net [$db_pin getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [[$inst getMaster] isBlock]} {
      continue
    }
    set twin [slower_master [[$inst getMaster] getName]]
    if {$twin eq "" || [vt::slack $inst] < 30.0} {
      continue
    }
    $inst swapMaster [$db findMaster $twin]
    incr count
  }
  puts [format "eco_vt: hold round %d, %d endpoints under 0 ps, %d cells slowed" $round [llength $ends] $count]
  incr swapped $count
  if {!$count} {
    break
  }
}

set after [vt::census]
puts "eco_vt: cells by flavour before [dict get $before SL]/[dict get $before L]/[dict get $before R], after [dict get $after SL]/[dict get $after L]/[dict get $after R] (SLVT/LVT/RVT), SLVT [format %.1f [vt::share $after]]%"
check_placement

# Write the database, whose wires are the detailed route's
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc

# Report the result on the same parasitics, which the swaps leave valid
mti_clock_report eco_after
report_tns -digits 1
foreach corner $::env(CORNERS) {
  report_checks -path_delay min_max -corner $corner -format end -group_path_count 3 -digits 1
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
