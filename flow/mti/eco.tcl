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

# Start an incremental global route, so that the resizer's edits tell the
# router of every net they touch. Without a global route in the session
# that callback crashed (signal 11 in GlobalRouter::addDirtyNet from
# dbInst::swapMaster, with or without the stored guides). The router holds
# no route of a net that is wired already, so moves that read a net's
# global route stop on such a net: buffer removal and buffering crashed in
# GlobalRouter::getPinGridPositions, and another move stopped with GRT-0703
# (no segment at the pin position). Slew repair, sizing, Vt and pin swaps
# and hold buffers run without reading the old routes.
source $::env(PLATFORM_DIR)/setRC.tcl
puts "eco: clock nets on layers [$block getMinLayerForClock] to [$block getMaxLayerForClock]"
global_route -start_incremental -allow_congestion

# Repair on the extracted parasitics, with the nets that the repair builds
# estimated by placement, hold with the kit's hold cells as after the tree,
# then legalize the new and resized cells
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_before.spef
}

# Balance the SRAMs' clock pins on the routed trunk, buffer hclk's far
# leaves amid their registers and move clk's far leaf buffers to theirs,
# before the repair, so that hold repair sees the final clocks
source $::env(MTI_FLOW_DIR)/eco_clock.tcl
mti_sram_clock_balance $block
mti_hclk_leaf_buffer $block
mti_clock_leaf_move $block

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
repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_buffering -skip_gate_cloning \
  -skip_buffer_removal -skip_last_gasp -verbose
repair_timing -hold -hold_margin 10 -max_buffer_percent 10 -verbose

# Repair hold in the test modes too: test mode bypasses the reset
# synchronizer, so rst_n is timed as a tester input at the registers, and
# the flow's constraints drop its hold check (top-15: -13.6 ps from rst_n to
# the synchronizer's first stage in shift and capture at SS). The setup
# checks stay at the mission clock's period, tighter than the tester's.
unset_case_analysis [get_ports test_mode]
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
unset_path_exceptions -hold -from [get_ports rst_n]
set_input_delay {*}[at_mean_arrival clk] -max 400 [get_ports rst_n]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports rst_n]
repair_timing -hold -hold_margin 10 -max_buffer_percent 2 -verbose

# Put hold cells ahead of the registers that rst_n still reaches too early,
# because the repair inserted none on its path to the reset synchronizer
# (-18.3 ps after it in a trial on top-15)
for {set round 0} {$round < 4} {incr round} {
  set ends [find_timing_paths -from [get_ports rst_n] -path_delay min -slack_max 10 \
    -group_path_count 20 -endpoint_path_count 1]
  if {![llength $ends]} {
    break
  }
  foreach end $ends {
    set pin [$end pin]
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    puts [format "eco: %s %.1f ps, a hold cell ahead of it" [get_full_name $pin] [sta::time_sta_ui [$end slack]]]
    insert_buffer -buffer_cell HB4xp67_ASAP7_75t_R -load_pins $pin \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name test_hold -net_name test_hold_net
  }
}

# Return to the mission constraints, which the SDC written below hands to
# the ECO's route and the final stage. Held at 1, scan_en opens every clock
# gate's SE pin, and OpenSTA passes no rising edge through a gate so held:
# the ECO route's report of top-18 and top-19 timed none of the 7,666 gated
# registers, and read rst_n against its test-mode budget.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
read_sdc $::env(MTI_FLOW_SDC)

# Lock every cell that the ECO left as it was, so that legalization moves
# only the new, resized and moved cells, then free them again
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]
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

# Destroy the wires of every net on a new, resized or moved cell, or whose
# pins the clock ECO changed, and route those nets globally again. The
# detailed router does not keep the wires of the other nets: with them in
# place it routed every net from its guide over the old wires, and counted
# 1,460,069 violations at 40% of its first round. So every signal net's
# wires go, and the detailed router routes the whole design from the
# guides, old and new.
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
foreach net $::mti_eco_nets {
  dict set touched [$net getName] $net
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental -allow_congestion
set cleared 0
set unguided {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
    lappend unguided [$net getName]
  }
}
puts "eco: wires of $cleared more nets destroyed, [llength $unguided] nets with two pins or more and no guide"
if {[llength $unguided]} {
  error "eco: nets without guides: [lrange $unguided 0 9]"
}

# Hand the design with its guides to a session of its own for the detailed
# route (eco_route.tcl). Routed in this session, after the repair, the
# router counted no violation, but the database it left broke the rules in
# thousands of places: signal wires on M2 across the supply rails, with
# spacing, area and rectangle faults around them (top-14e, 31,015 markers in
# a 14 x 12 um window, where top-14's route before the ECO had none).
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco_grt.sdc
