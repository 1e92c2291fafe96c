# After global placement of mti

set block [ord::get_db_block]

# Release the fill register and the reset synchronizer, which place.tcl held
# in the west strip, and the result port register, which it holds beside the
# res_* pins with MTI_PORT_REGISTER, for repair and legalization
set count 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[string match fill_path.fill_out_* $name] || [string match reset_sync.* $name]
      || ([info exists ::env(MTI_PORT_REGISTER)] && $::env(MTI_PORT_REGISTER)
          && ([string match result_collector.output_q* $name] || [string match result_collector.output_valid_q* $name]
              || [string match {counters.events_q\[[125]\]*} $name]))} {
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

# Remove the buffers that the stitch left driving nothing. The global
# placer's timing repair buffers the tiles' scan outputs before the chains
# are stitched, and four such buffers lost their only load to the stitch
# (top-14 to top-20).
set removed 0
set emptied 1
while {$emptied} {
  set emptied 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]])} {
      continue
    }
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    incr removed
    set emptied 1
  }
}
puts "post_global_place: $removed buffers without a load removed"

# Pull a west port's buffer back to its pin's channel when the global placer
# put it over the west tile column but across a tile from its pin. The placer
# does not see that the tiles block routing, and such a net then crosses a
# tile (top-10: res_data[91] and ray_data[13], placed one tile row above their
# pins, made 326 of the 338 overflowed gcells). Buffers in the spine are
# reached through the channel and stay where they are.
set die [$block getDieArea]
set core [$block getCoreArea]
set west_tiles {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] getName] eq "mti_tile" && [$box xMin] == [$die xMin]} {
    lappend west_tiles [list [$box xMax] [$box yMin] [$box yMax]]
  }
}
set pulled 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  set pin [$port getBBox]
  if {$net eq "NULL" || [$pin xMin] != [$die xMin] || [llength [$net getITerms]] != 1} {
    continue
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  if {[$inst isFixed] || ![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  lassign [$inst getLocation] x y
  set across 0
  foreach tile $west_tiles {
    lassign $tile tile_x tile_low tile_high
    if {$x < $tile_x && $tile_low < max($y, $pin_y) && $tile_high > min($y, $pin_y)} {
      set across 1
    }
  }
  if {$across} {
    $inst setLocation [$core xMin] [expr {min($pin_y, [$core yMax] - [[$inst getMaster] getHeight])}]
    incr pulled
  }
}
puts "post_global_place: $pulled port buffers pulled back to their pins' channels"
