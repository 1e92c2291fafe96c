# Placement settings of mti

set block [ord::get_db_block]

# Find the tile columns
set columns [dict create R0 {} MY {}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mti_tile"} {
    set bbox [$inst getBBox]
    dict lappend columns [$inst getOrient] [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
  }
}

# Keep the global placer out of the channels between tiles, which carry the
# west ports and the tile links. Repair and legalization can still put
# buffers there, since the blockages are soft.
set count 0
dict for {orient boxes} $columns {
  set boxes [lsort -integer -index 1 $boxes]
  for {set row 1} {$row < [llength $boxes]} {incr row} {
    lassign [lindex $boxes [expr {$row - 1}]] x_low - x_high y_low
    set y_high [lindex $boxes $row 1]
    set region [lmap value [list $x_low $y_low $x_high $y_high] {ord::dbu_to_microns $value}]
    create_blockage -soft -region $region
    incr count
  }
}
puts "place: soft blockages over $count channels"
