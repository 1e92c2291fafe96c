# Cells outside the spine

# The west end of the channel that holds the res_* pins, where place.tcl
# puts the result port's output register beside its pins when
# MTI_PORT_REGISTER is 1 (config.mk): cells there are then not strays. The
# ports sit on the west edge and the collector in the spine, and with the
# register in the spine the path from res_ready into it and the path from
# it out to res_data cross the channel once each, about 100 ps more than
# two cycles allow at SS (top-signoff-9: -103.5 ps in and +5.5 ps out).
# Returns the region in database units.
set ::mti_port_region_width 30.0
proc mti_port_register_on {} {
  return [expr {[info exists ::env(MTI_PORT_REGISTER)] && $::env(MTI_PORT_REGISTER)}]
}
proc mti_port_region {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set rows {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "mti_tile" && [$inst getOrient] eq "R0"} {
      lappend rows [list [[$inst getBBox] yMin] [[$inst getBBox] yMax]]
    }
  }
  set rows [lsort -integer -index 0 $rows]
  set pin [$block findBTerm res_valid]
  if {$pin eq "NULL"} {
    error "strays: no res_valid pin"
  }
  set pin_box [$pin getBBox]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  foreach lower [lrange $rows 0 end-1] upper [lrange $rows 1 end] {
    if {$pin_y > [lindex $lower 1] && $pin_y < [lindex $upper 0]} {
      return [list [$die xMin] [lindex $lower 1] \
        [expr {[$die xMin] + [ord::microns_to_dbu $::mti_port_region_width]}] [lindex $upper 0]]
    }
  }
  error "strays: res_valid is not in a channel between the west tiles"
}

# Move every movable cell that lies over a tile column or in a channel to
# the spine's edge at its own height, unless it is on a port's net. Repair
# places its buffers without seeing the tiles, and legalization then drops a
# buffer over a tile into the nearest channel, anywhere along it: on top-20's
# placement, place15579 went to x = 3 um in the middle channel between a
# driver and loads in the spine, and its nets ran out and back along the
# channel and across a tile. After top-20's tree, 394 cells besides the port
# buffers stood in the west channels.
proc mti_pull_strays {} {
  set block [ord::get_db_block]
  set west_edge ""
  set east_edge ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "mti_tile"} {
      continue
    }
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
      set west_edge [expr {$west_edge eq "" ? [$box xMax] : max($west_edge, [$box xMax])}]
    } else {
      set east_edge [expr {$east_edge eq "" ? [$box xMin] : min($east_edge, [$box xMin])}]
    }
  }
  if {$west_edge eq "" || $east_edge eq ""} {
    error "strays: no tile columns"
  }
  set margin [ord::microns_to_dbu 1.0]
  lassign [mti_port_region] region_x_low region_y_low region_x_high region_y_high
  set moved 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst isFixed] || [$master isBlock] || [$master isFiller] || [$inst getPlacementStatus] eq "NONE"} {
      continue
    }
    set box [$inst getBBox]
    if {[mti_port_register_on] && [$box xMin] >= $region_x_low && [$box xMax] <= $region_x_high
        && [$box yMin] >= $region_y_low && [$box yMax] <= $region_y_high} {
      continue
    }
    if {[$box xMin] < $west_edge} {
      set x [expr {$west_edge + $margin}]
    } elseif {[$box xMax] > $east_edge} {
      set x [expr {$east_edge - $margin - [$master getWidth]}]
    } else {
      continue
    }
    set on_port 0
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && [llength [$net getBTerms]]} {
        set on_port 1
      }
    }
    if {$on_port} {
      continue
    }
    $inst setLocation $x [$box yMin]
    incr moved
  }
  puts "strays: $moved cells moved from the tile columns and channels to the spine's edge"
  return $moved
}

# Pull the strays back before every legalization of this session
proc mti_guard_legalization {} {
  if {[info commands ::mti_detailed_placement] ne ""} {
    return
  }
  rename ::detailed_placement ::mti_detailed_placement
  proc ::detailed_placement {args} {
    mti_pull_strays
    uplevel 1 [list ::mti_detailed_placement {*}$args]
  }
}
