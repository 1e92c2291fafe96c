# After global placement of mti

set block [ord::get_db_block]

# Release the fill register and the reset synchronizer, which place.tcl held
# in the west strip, for repair and legalization
set count 0
foreach inst [$block getInsts] {
  if {[string match fill_path.fill_out_* [$inst getName]] || [string match reset_sync.* [$inst getName]]} {
    $inst setPlacementStatus PLACED
    incr count
  }
}
puts "post_global_place: $count held cells released"

# Buffer test_mode at its pin. Its case analysis makes buffer_ports skip it,
# and repair_design then leaves the port's net across the tiles unbuffered
# (top-3: 1.76 ns slew). repair_design buffers the net behind this buffer.
set test_pin [$block findBTerm test_mode]
if {$test_pin eq "NULL"} {
  error "post_global_place: no test_mode pin"
}
set test_box [$test_pin getBBox]
set test_x [ord::dbu_to_microns [expr {[$test_box xMax] + [ord::microns_to_dbu 1.0]}]]
set test_y [ord::dbu_to_microns [expr {([$test_box yMin] + [$test_box yMax]) / 2}]]
insert_buffer -net test_mode -buffer_cell BUFx4_ASAP7_75t_R -location [list $test_x $test_y] -buffer_name test_mode_input_buffer
puts "post_global_place: test_mode buffered at ($test_x, $test_y)"

# Push the cells that the global placer let spill into the keep-out across its
# nearest edge. The placer only weighs a blockage by density, and detailed
# placement legalizes the moved cells later.
set moved 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set keepout [$blockage getBBox]
  foreach inst [$block getInsts] {
    set bbox [$inst getBBox]
    if {[$inst isFixed] || [$bbox xMax] <= [$keepout xMin] || [$bbox xMin] >= [$keepout xMax]
        || [$bbox yMax] <= [$keepout yMin] || [$bbox yMin] >= [$keepout yMax]} {
      continue
    }
    set shifts [list \
      [list [expr {[$keepout xMin] - [$bbox xMax]}] 0] \
      [list [expr {[$keepout xMax] - [$bbox xMin]}] 0] \
      [list 0 [expr {[$keepout yMin] - [$bbox yMax]}]] \
      [list 0 [expr {[$keepout yMax] - [$bbox yMin]}]]]
    set shortest [lindex [lsort -command {apply {{a b} {
      expr {abs([lindex $a 0]) + abs([lindex $a 1]) - abs([lindex $b 0]) - abs([lindex $b 1])}
    }}} $shifts] 0]
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + [lindex $shortest 0]}] [expr {$y + [lindex $shortest 1]}]
    incr moved
  }
}
puts "post_global_place: $moved cells moved out of the keep-out"

# Stitch the chains by location: chain k behind tile k's four chains through
# the spine's clk flops on that tile's side, and chain 8 through the hclk flops
source $::env(MTI_FLOW_COMMON)/scan.tcl
set chains [scan::stitch_top {*stage1_q*}]
scan::report $::env(REPORTS_DIR)/scan_chains.tsv $chains
foreach chain $chains {
  lassign $chain index clock insts
  puts "scan: chain $index on $clock through [llength $insts] spine flops"
}
