# SRAM columns of mti

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set grid_x [expr {round(0.576 * $dbu)}]
set grid_y [expr {round(0.192 * $dbu)}]
set clearance [expr {round(5.0 * $dbu)}]

# Return the lowest (up) or highest (down) y from start on for a macro of the
# given height in columns x_low to x_high, stepping over the keep-out.
proc free_slot {start height direction x_low x_high keepout clearance grid} {
  if {$direction eq "up"} {
    set y [expr {(($start + $grid - 1) / $grid) * $grid}]
  } else {
    set y [expr {(($start - $height) / $grid) * $grid}]
  }
  set overlaps_x [expr {$x_low < [$keepout xMax] + $clearance && $x_high > [$keepout xMin] - $clearance}]
  set overlaps_y [expr {$y < [$keepout yMax] + $clearance && $y + $height > [$keepout yMin] - $clearance}]
  if {$overlaps_x && $overlaps_y} {
    if {$direction eq "up"} {
      set y [expr {(([$keepout yMax] + $clearance + $grid - 1) / $grid) * $grid}]
    } else {
      set y [expr {(([$keepout yMin] - $clearance - $height) / $grid) * $grid}]
    }
  }
  return $y
}

# Find the SRAMs and the tile columns
set vertex_srams {}
set ray_srams {}
set west_edge 0
set east_edge [$die xMax]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set bbox [$inst getBBox]
  if {$master eq "fakeram_256x64"} {
    lappend vertex_srams $inst
  } elseif {$master eq "fakeram7_64x256"} {
    lappend ray_srams $inst
  } elseif {$master eq "mti_tile" && [$inst getOrient] eq "R0"} {
    set west_edge [expr {max($west_edge, [$bbox xMax])}]
  } elseif {$master eq "mti_tile"} {
    set east_edge [expr {min($east_edge, [$bbox xMin])}]
  }
}
if {[llength $vertex_srams] != 9 || [llength $ray_srams] != 1} {
  error "macro_place: expected 9 fakeram_256x64 and 1 fakeram7_64x256, found [llength $vertex_srams] and [llength $ray_srams]"
}
set vertex_srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $vertex_srams]
set ray_sram [lindex $ray_srams 0]

# Find the keep-out
set keepout ""
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set keepout [$blockage getBBox]
  }
}
if {$keepout eq ""} {
  error "macro_place: no keep-out blockage in the floorplan"
}

# Centre two back-to-back columns between the tile columns.
# The west column keeps the pins on its west edge (R0), the east column is
# mirrored (MY) so that its pins face the east logic strip.
set sram_width [[[lindex $vertex_srams 0] getMaster] getWidth]
set sram_height [[[lindex $vertex_srams 0] getMaster] getHeight]
set column_pitch [expr {(($sram_width + $grid_x - 1) / $grid_x) * $grid_x}]
set spine_center [expr {($west_edge + $east_edge) / 2}]
set west_x [expr {round(($spine_center - ($column_pitch + $sram_width) / 2.0) / $grid_x) * $grid_x}]
set east_x [expr {$west_x + $column_pitch}]
set columns [dict create west [list $west_x R0] east [list $east_x MY]]

# Put the ray buffer across both columns in the middle of the die
set ray_height [[$ray_sram getMaster] getHeight]
set ray_x_high [expr {$west_x + [[$ray_sram getMaster] getWidth]}]
set ray_y [free_slot [expr {([$die yMax] - $ray_height) / 2}] $ray_height up $west_x $ray_x_high $keepout $clearance $grid_y]
$ray_sram setOrient R0
$ray_sram setLocation $west_x $ray_y
$ray_sram setPlacementStatus FIRM
puts "macro_place: [$ray_sram getName] R0 at ([ord::dbu_to_microns $west_x], [ord::dbu_to_microns $ray_y])"

# Stack the vertex buffer above and below it, always filling the free slot
# nearest the middle. Leave a gap between SRAMs, because the columns block M1
# to M4, and without gaps the operand bus and the east tiles' results cross
# them on M6 alone, which overflowed global routing beside the ray buffer.
# Gaps of 5 um still left the wall of vertex banks 0 and 1 and the ray
# buffer (y = 139.6 to 233.4 um) with one gap, and the nets that cross there
# overflowed M6 at bank 0's west edge in 91 places after 20 rounds (top-20).
set gap [expr {round(10.0 * $dbu)}]
set cursors [dict create \
  {west up} [expr {$ray_y + $ray_height + $gap}] {east up} [expr {$ray_y + $ray_height + $gap}] \
  {west down} [expr {$ray_y - $gap}] {east down} [expr {$ray_y - $gap}]]
set middle [expr {[$die yMax] / 2}]
foreach sram $vertex_srams {
  set best ""
  dict for {cursor start} $cursors {
    lassign $cursor column direction
    lassign [dict get $columns $column] x orient
    set y [free_slot $start $sram_height $direction $x [expr {$x + $sram_width}] $keepout $clearance $grid_y]
    set distance [expr {abs($y + $sram_height / 2 - $middle)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $cursor $x $y $orient]
    }
  }
  lassign $best distance cursor x y orient
  if {$y < 0 || $y + $sram_height > [$die yMax]} {
    error "macro_place: no room for [$sram getName] in the SRAM columns"
  }
  $sram setOrient $orient
  $sram setLocation $x $y
  $sram setPlacementStatus FIRM
  if {[lindex $cursor 1] eq "up"} {
    dict set cursors $cursor [expr {$y + $sram_height + $gap}]
  } else {
    dict set cursors $cursor [expr {$y - $gap}]
  }
  puts "macro_place: [$sram getName] $orient at ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y])"
}
