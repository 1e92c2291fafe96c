# Keep-out of mti

set block [ord::get_db_block]
set die [$block getDieArea]

# Centre a 14 um square at 40% of the width and 60% of the height
set size 14.0
set center_x [expr {0.4 * [ord::dbu_to_microns [$die dx]]}]
set center_y [expr {0.6 * [ord::dbu_to_microns [$die dy]]}]
set x_low [expr {$center_x - $size / 2}]
set y_low [expr {$center_y - $size / 2}]
set x_high [expr {$center_x + $size / 2}]
set y_high [expr {$center_y + $size / 2}]
set region [list $x_low $y_low $x_high $y_high]

# Check that no placed macro reaches into it
foreach inst [$block getInsts] {
  set bbox [$inst getBBox]
  if {[$inst isPlaced]
      && [$bbox xMin] < [ord::microns_to_dbu $x_high] && [$bbox xMax] > [ord::microns_to_dbu $x_low]
      && [$bbox yMin] < [ord::microns_to_dbu $y_high] && [$bbox yMax] > [ord::microns_to_dbu $y_low]} {
    error "keepout: [$inst getName] overlaps the keep-out"
  }
}

# Block placement
create_blockage -region $region

# Cut the rows around it, since tapcell ignores placement blockages
set cut_low [ord::microns_to_dbu $x_low]
set cut_high [ord::microns_to_dbu $x_high]
set crossing {}
foreach row [$block getRows] {
  set bbox [$row getBBox]
  if {[$bbox yMin] < [ord::microns_to_dbu $y_high] && [$bbox yMax] > [ord::microns_to_dbu $y_low]
      && [$bbox xMin] < $cut_high && [$bbox xMax] > $cut_low} {
    lappend crossing $row
  }
}
foreach row $crossing {
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set direction [$row getDirection]
  set pitch [$row getSpacing]
  lassign [$row getOrigin] origin_x origin_y
  set row_end [[$row getBBox] xMax]
  set west_sites [expr {($cut_low - $origin_x) / $pitch}]
  set east_x [expr {$origin_x + (($cut_high - $origin_x + $pitch - 1) / $pitch) * $pitch}]
  set east_sites [expr {($row_end - $east_x) / $pitch}]
  odb::dbRow_destroy $row
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient $direction $west_sites $pitch
  }
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $east_x $origin_y $orient $direction $east_sites $pitch
  }
}

# Block routing on M1 to M4
foreach layer {M1 M2 M3 M4} {
  create_obstruction -region $region -layer $layer
}
puts "keepout: no cells and no M1 to M4 in ($x_low, $y_low) to ($x_high, $y_high), [llength $crossing] rows cut"
