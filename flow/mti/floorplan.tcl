# Tile columns of mti

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [$die dx]
set die_height [$die dy]

# Tile origins sit on the top's M4 and M6 tracks in y and on its M5 and M7 tracks in x
set grid_x [expr {round(0.576 * $dbu)}]
set grid_y [expr {round(0.192 * $dbu)}]
set channel_max [expr {round(12.0 * $dbu)}]

# Find the tiles
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mti_tile"} {
    lappend tiles $inst
  }
}
if {[llength $tiles] != 8} {
  error "floorplan: expected 8 mti_tile instances, found [llength $tiles]"
}
set tiles [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $tiles]
set tile_width [[[lindex $tiles 0] getMaster] getWidth]
set tile_height [[[lindex $tiles 0] getMaster] getHeight]
set tile_size "[ord::dbu_to_microns $tile_width] x [ord::dbu_to_microns $tile_height] um"
puts "floorplan: die [ord::dbu_to_microns $die_width] x [ord::dbu_to_microns $die_height] um, tile $tile_size"

# Space the rows by the widest channel that the grid allows, and centre the stack
set row_pitch [expr {(($tile_height + $channel_max) / $grid_y) * $grid_y}]
set channel [expr {$row_pitch - $tile_height}]
set stack_height [expr {3 * $row_pitch + $tile_height}]
set row_base [expr {(($die_height - $stack_height) / 2 / $grid_y) * $grid_y}]
if {$row_base < 0} {
  error "floorplan: four rows of $tile_size tiles need [ord::dbu_to_microns $stack_height] um of height"
}

# Put the columns against the west and east edges
set west_x 0
set east_x [expr {(($die_width - $tile_width) / $grid_x) * $grid_x}]
set spine_width [expr {$east_x - $tile_width - 2 * $channel_max}]
if {$spine_width <= 0} {
  error "floorplan: two columns of $tile_size tiles leave no spine"
}
puts "floorplan: channels [ord::dbu_to_microns $channel] um, spine [ord::dbu_to_microns $spine_width] um"

# Place tiles 0 to 3 in the west column and 4 to 7 in the east column, south to north.
# The east column is mirrored so that every tile faces the spine with its pin edge.
foreach inst $tiles index {0 1 2 3 4 5 6 7} {
  set y [expr {$row_base + ($index % 4) * $row_pitch}]
  if {$index < 4} {
    set x $west_x
    set orient R0
  } else {
    set x $east_x
    set orient MY
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  puts "floorplan: [$inst getName] $orient at ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y])"
}
