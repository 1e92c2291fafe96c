# Cells outside the spine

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
  set moved 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst isFixed] || [$master isBlock] || [$master isFiller] || [$inst getPlacementStatus] eq "NONE"} {
      continue
    }
    set box [$inst getBBox]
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
