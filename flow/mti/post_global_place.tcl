# After global placement of mti

set block [ord::get_db_block]

# Release the fill register, which place.tcl held at the middle, for repair and legalization
set count 0
foreach inst [$block getInsts] {
  if {[string match fill_path.fill_out_* [$inst getName]]} {
    $inst setPlacementStatus PLACED
    incr count
  }
}
puts "post_global_place: $count fill register bits released"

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
