# Buffer ECO of the routed mti, routed incrementally
#
# The threshold swaps before it keep every wire, and leave what a swap
# cannot mend: pins over the slew limit behind drivers already of the
# fastest flavour (on long wires from the tiles' result outputs and on the
# 83 loads of one select net of the result collector), a few setup misses
# at the result port and a few hold misses. Here buffers are inserted and
# cells sized on the routed database, with the routed parasitics for every
# net that the edits leave alone; only the new cells and the resized ones
# are placed again, only the nets whose pins changed lose their wires, and
# the incremental global route and the detailed router route those nets.

# The router's report is written anew, so that the stage's check never reads an old one
file delete $::env(REPORTS_DIR)/5_7_eco_route_drc.rpt
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_6_eco_apply.odb 5_route.sdc
source $::env(MTI_FLOW_DIR)/clock_report.tcl
source $::env(MTI_FLOW_DIR)/eco_swaps.tcl
source $::env(MTI_FLOW_DIR)/eco_buffers.tcl
source $::env(MTI_FLOW_COMMON)/vt_plan.tcl
set block [ord::get_db_block]

# The routed parasitics that eco.tcl extracted (the swaps since then changed
# no wire), then the constraints with the built tree, as eco.tcl reads them.
# The placement estimate comes first and the extracted wires replace it, so
# that a net that an edit changes is estimated by placement; with no
# estimate the repair timed such nets by wire load models (EST-0027),
# without their wires.
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_before.spef
}
set ::clock_tree_built 1
set ::env(SDC_FILE) $::env(MTI_FLOW_SDC)
read_sdc $::env(MTI_FLOW_SDC)
set_propagated_clock [all_clocks]
mti_clock_report eco_route_before
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Record each cell's master, place and status
set cells [dict create]
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

# Take out the fill, so that new and larger cells find room; it is put back
# after the route. The router's callbacks on an edit need an open
# incremental route.
remove_fillers
global_route -start_incremental -allow_congestion
set_dont_use $::env(DONT_USE_CELLS)

# Slew: buffers by rule (eco_buffers.tcl)
set slew_buffers [mti_buf::repair_slew 60.0 24 BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL]

# Setup, with a margin for the sign-off's port budgets, which read the
# result port 7.8 ps worse than this session did on top-31 (-11.1 ps
# against -3.3 ps): sizing and buffering, no pin swap, cloning or removal.
# Registers and clock gates keep their masters, so that no clock net is
# touched.
set_dont_use $::env(DONT_USE_CELLS)
set registers [lmap inst [$block getInsts] {
  if {![regexp {^(DFF|SDF|ICG|DHL|DLL)} [[$inst getMaster] getName]]} continue
  get_cells [$inst getName]
}]
set_dont_touch $registers
repair_timing -setup -setup_margin 10.0 -sequence "sizeup,buffer" -skip_pin_swap \
  -skip_gate_cloning -skip_buffer_removal -skip_last_gasp -max_buffer_percent 1 -verbose

unset_dont_touch $registers

# Hold, with a margin for the same reason (the input port read 4.6 ps worse
# at sign-off than here on top-31), by the repair's hold buffers, which
# size no register (with the registers held the repair cannot buffer
# their outputs, RSZ-3009)
repair_timing -hold -hold_margin 6.0 -max_buffer_percent 1 -verbose

# Place the new and changed cells, every other cell held where it is
set moved {}
set statuses {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells $name]} {
    lassign [dict get $cells $name] master location status
    if {$master eq [[$inst getMaster] getName]} {
      dict set statuses $name [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
      continue
    }
  }
  lappend moved $inst
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $statuses $name]} {
    $inst setPlacementStatus [dict get $statuses $name]
  }
}
check_placement
puts "eco_route: $slew_buffers buffers for slew; [llength $moved] cells new or changed in all"

# Take the wires off every net on a new, changed or moved cell; the
# incremental route and the detailed router route them again. A clock net
# among them is named.
set clock_nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} { dict set clock_nets [$net getName] 1 }
}
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set changed 1
  if {[dict exists $cells $name]} {
    lassign [dict get $cells $name] master location status
    set changed [expr {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation]}]
  }
  if {!$changed} continue
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] $net
  }
}
# The signal nets of the cells beside a placed cell lose their wires too:
# the detailed router found no access point on such a cell's pin, on a net
# with its wires kept (DRT-1231 in a trial on top-31's route). Clock nets
# keep theirs, so that the tree stays as routed.
set boxes {}
foreach inst $moved {
  set box [$inst getBBox]
  lappend boxes [list [expr {[$box xMin] - 500}] [$box yMin] [expr {[$box xMax] + 500}] [$box yMax]]
}
set neighbours 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set box [$inst getBBox]
  foreach near $boxes {
    lassign $near x0 y0 x1 y1
    if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} continue
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net isSpecial] || [dict exists $touched [$net getName]] || [$net getSigType] eq "CLOCK"} continue
      dict set touched [$net getName] $net
      incr neighbours
    }
    break
  }
}
puts "eco_route: $neighbours nets of the cells beside them"
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set clocks_touched [lmap name [dict keys $touched] { if {![dict exists $clock_nets $name]} continue; set name }]
puts "eco_route: [dict size $touched] nets to route again, [llength $clocks_touched] of them clock nets: $clocks_touched"
global_route -end_incremental -allow_congestion

# Detailed route with the flow's settings
set arguments {}
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments OR_SEED -or_seed 1
append_env_var arguments OR_K -or_k 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
# A pin without an access point on a net that kept its wires stops the
# router (DRT-1231): that net loses its wires and the route runs again
# (the error carries only the message's number, so the pin is read from
# the router's output)
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_7_eco_route_drc.rpt \
                       -output_maze $::env(RESULTS_DIR)/5_7_eco_route_maze.log {*}$arguments -verbose 1} message]
  set output [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  if {$attempt >= 4 || ![regexp {Pin (\S+) does not have access point} $output -> pin_name]} {
    error "eco_route: detailed route stopped: $message"
  }
  set net [[sta::sta_to_db_pin [get_pins $pin_name]] getNet]
  puts "eco_route: no access point on $pin_name; [$net getName] loses its wires and the route runs again"
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
if {![design_is_routed]} {
  error "eco_route: the design has unrouted nets"
}

# Fill again and join the new cells to the supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
set census [vt::census]
puts "eco_route: cells by flavour [dict get $census SL]/[dict get $census L]/[dict get $census R] (SLVT/LVT/RVT), SLVT [format %.1f [vt::share $census]]%"
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
