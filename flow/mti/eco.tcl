# Timing ECO of the routed mti

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
source $::env(MTI_FLOW_DIR)/clock_report.tcl
set block [ord::get_db_block]

# Read the constraints with the built tree, so that the port delays count
# from the mean arrival of clk
set ::clock_tree_built 1
read_sdc $::env(MTI_FLOW_SDC)
set_propagated_clock [all_clocks]

# Extract the routed wires and read them into each corner
define_process_corner -ext_model_index 0 X
proc extract_routed {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set path $::env(RESULTS_DIR)/$name.spef
  write_spef $path
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $path
  }
}
extract_routed 5_4_eco_before
mti_clock_report eco_before
report_tns -digits 1

# Record each cell's master and place, to find the nets that the repair touches
proc cell_places {block} {
  set places {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
      continue
    }
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $places
}
remove_fillers
set before [cell_places $block]

# Route globally first. The resizer's cell swaps tell the global router of
# every net they touch, and without a global route in the session that
# callback crashed (signal 11 in GlobalRouter::addDirtyNet from
# dbInst::swapMaster, with or without the stored guides). Nets that are
# wired already are left as they are, so this route takes no time.
source $::env(PLATFORM_DIR)/setRC.tcl
global_route {*}$::env(GLOBAL_ROUTE_ARGS) -allow_congestion

# Repair on the extracted parasitics, with the nets that the repair builds
# estimated by placement, hold with the kit's hold cells as after the tree,
# then legalize the new and resized cells. The guides of every net are
# written again after the repair, by a second global route.
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_before.spef
}
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
# Sizing, Vt and pin swaps only: in this session the global router holds no
# route of a net that is already wired (the route above reports 0 um), and
# a move that builds a new net stopped on one (RSZ-0074, found route to 1
# pins of 25) after 352 rounds had taken top-14 from -358.8 to -116.1 ps,
# with and without -skip_buffering.
repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_buffering -skip_gate_cloning \
  -skip_buffer_removal -skip_last_gasp -verbose
repair_timing -hold -hold_margin 5 -max_buffer_percent 10 -verbose

# Lock every cell that the repair left as it was, so that legalization moves
# only the new and resized cells, then free them again
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Destroy the wires of every net on a new, resized or moved cell, so that
# the detailed router routes them again, and give every net new guides
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets to route again"
global_route {*}$::env(GLOBAL_ROUTE_ARGS) -allow_congestion

# Route again with the flow's settings
set_thread_count $::env(NUM_CORES)
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
  -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
if {![design_is_routed]} {
  error "eco: nets left unrouted"
}

# Report the result on extracted parasitics
extract_routed 5_4_eco_after
mti_clock_report eco_after
report_tns -digits 1
foreach corner $::env(CORNERS) {
  report_checks -path_delay min_max -corner $corner -format end -group_path_count 3 -digits 1
}

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
