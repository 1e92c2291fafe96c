# Pins of mti

set block [ord::get_db_block]
set die [$block getDieArea]
set pin_length 0.4
set tile_guard [ord::microns_to_dbu 0.5]

# Return the tracks of a layer between low and high that stay clear of every
# supply wire within 2 um of the pin on the given die edge, so that each pin's
# wire can run straight in on its own track.
proc free_tracks {layer_name edge low high pin_length} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set reach [ord::microns_to_dbu [expr {$pin_length + 2.0}]]
  set keep [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
  if {$edge eq "west"} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }

  # Collect the spans that supply wires block along the edge
  set blocked {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} {
          continue
        }
        switch $edge {
          west {set near [expr {[$box xMin] < [$die xMin] + $reach}]}
          south {set near [expr {[$box yMin] < [$die yMin] + $reach}]}
          north {set near [expr {[$box yMax] > [$die yMax] - $reach}]}
        }
        if {!$near} {
          continue
        }
        if {$edge eq "west"} {
          lappend blocked [list [expr {[$box yMin] - $keep}] [expr {[$box yMax] + $keep}]]
        } else {
          lappend blocked [list [expr {[$box xMin] - $keep}] [expr {[$box xMax] + $keep}]]
        }
      }
    }
  }

  set free {}
  foreach track $tracks {
    if {$track < $low || $track > $high} {
      continue
    }
    set clear 1
    foreach span $blocked {
      if {$track > [lindex $span 0] && $track < [lindex $span 1]} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend free [list $track $layer_name]
    }
  }
  return $free
}

# Spread the pins evenly over the slots, in order
proc spread {pins slots} {
  set count [llength $pins]
  set room [llength $slots]
  if {$count > $room} {
    error "pins: $count pins for $room free tracks"
  }
  set chosen {}
  for {set index 0} {$index < $count} {incr index} {
    lappend chosen [lindex $slots [expr {int(($index + 0.5) * $room / $count)}]]
  }
  return $chosen
}

# Place a pin on its track, touching the die edge
proc place_on_edge {name slot edge pin_length} {
  lassign $slot track layer_name
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set width [ord::dbu_to_microns [$layer getWidth]]
  set position [ord::dbu_to_microns $track]
  set die [[ord::get_db_block] getDieArea]
  set half [expr {$pin_length / 2}]
  switch $edge {
    west {set location [list $half $position]}
    north {set location [list $position [expr {[ord::dbu_to_microns [$die yMax]] - $half}]]}
    south {set location [list $position $half]}
  }
  if {$edge eq "west"} {
    set size [list $pin_length $width]
  } else {
    set size [list $width $pin_length]
  }
  place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size -force_to_die_boundary
}

# Sort the signal ports by side
set west_pins {}
set fill_in_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $name eq "clk"} {
    continue
  }
  if {[string match fill_in_* $name]} {
    lappend fill_in_pins $name
  } elseif {![string match fill_out_* $name]} {
    lappend west_pins $name
  }
}

# Find the channel mouths between the west tiles
set tile_spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mti_tile" && [$inst getOrient] eq "R0"} {
    lappend tile_spans [list [[$inst getBBox] yMin] [[$inst getBBox] yMax]]
  }
}
set tile_spans [lsort -integer -index 0 $tile_spans]
set mouths {}
for {set row 1} {$row < [llength $tile_spans]} {incr row} {
  set low [expr {[lindex $tile_spans [expr {$row - 1}] 1] + $tile_guard}]
  set high [expr {[lindex $tile_spans $row 0] - $tile_guard}]
  lappend mouths [list $low $high]
}
if {[llength $mouths] != 3} {
  error "pins: expected three channels between the west tiles, found [llength $mouths]"
}

# Collect the free M4 and M6 tracks of each mouth
set mouth_slots {}
foreach mouth $mouths {
  lassign $mouth low high
  set slots [concat [free_tracks M4 west $low $high $pin_length] [free_tracks M6 west $low $high $pin_length]]
  lappend mouth_slots [lsort -integer -index 0 $slots]
}

# Bring the clock in at the middle of the middle channel, between the second and third tile rows
set slots [lindex $mouth_slots 1]
lassign [lindex $mouths 1] low high
set middle [expr {($low + $high) / 2}]
set nearest 0
for {set index 0} {$index < [llength $slots]} {incr index} {
  if {abs([lindex $slots $index 0] - $middle) < abs([lindex $slots $nearest 0] - $middle)} {
    set nearest $index
  }
}
place_on_edge clk [lindex $slots $nearest] west $pin_length
lset mouth_slots 1 [lreplace $slots $nearest $nearest]

# Give each channel the interfaces whose logic lies nearest: the result port
# at the bottom, resets and test control in the middle, and the request port
# and AHB-Lite at the top. Scan chain k ends at tile k, in row k mod 4, so its
# ports take the channel beside that row, and chain 8 runs on hclk beside
# AHB-Lite. The ray record then fills each channel up to an even share.
set channel_patterns {{res_*} {rst_n test_mode scan_en strap_*} {req_* hclk hresetn ahb_*}}
set row_channel {0 1 1 2}
set shares {{} {} {}}
set filler {}
foreach name [lsort -dictionary $west_pins] {
  set channel ""
  if {[regexp {^scan_(in|out)\[(\d+)\]$} $name -> direction chain]} {
    set channel [expr {$chain >= 8 ? 2 : [lindex $row_channel [expr {$chain % 4}]]}]
  }
  foreach patterns $channel_patterns index {0 1 2} {
    foreach pattern $patterns {
      if {$channel eq "" && [string match $pattern $name]} {
        set channel $index
      }
    }
  }
  if {$channel ne ""} {
    lset shares $channel [concat [lindex $shares $channel] [list $name]]
  } elseif {[string match ray_* $name]} {
    lappend filler $name
  } else {
    error "pins: no channel for $name"
  }
}
set even_share [expr {([llength $west_pins] + 2) / 3}]
foreach index {0 1 2} {
  set room [expr {max(0, $even_share - [llength [lindex $shares $index]])}]
  if {$index == 2} {
    set room [llength $filler]
  }
  lset shares $index [concat [lindex $shares $index] [lrange $filler 0 [expr {$room - 1}]]]
  set filler [lrange $filler $room end]
}

# Spread each channel's pins over its mouth
foreach share $shares slots $mouth_slots index {0 1 2} {
  foreach name $share slot [spread $share $slots] {
    place_on_edge $name $slot west $pin_length
  }
  puts "pins: channel $index, [llength $share] pins"
}

# Run the fill bus over the SRAM columns.
# Each fill_out pin takes its fill_in pin's track and layer on the north edge,
# so only tracks free at both edges are used.
set sram_low [$die xMax]
set sram_high [$die xMin]
foreach inst [$block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    set sram_low [expr {min($sram_low, [[$inst getBBox] xMin])}]
    set sram_high [expr {max($sram_high, [[$inst getBBox] xMax])}]
  }
}
set fill_slots {}
foreach layer_name {M5 M7} {
  set south [free_tracks $layer_name south $sram_low $sram_high $pin_length]
  set north [free_tracks $layer_name north $sram_low $sram_high $pin_length]
  foreach slot $south {
    if {$slot in $north} {
      lappend fill_slots $slot
    }
  }
}
set fill_slots [lsort -integer -index 0 $fill_slots]
set fill_order {fill_in_valid fill_in_inst* fill_in_slot* fill_in_beat* fill_in_data*}
set fill_ordered {}
foreach pattern $fill_order {
  foreach name [lsort -dictionary $fill_in_pins] {
    if {[string match $pattern $name]} {
      lappend fill_ordered $name
    }
  }
}
if {[llength $fill_ordered] != [llength $fill_in_pins]} {
  error "pins: [llength $fill_in_pins] fill_in ports, [llength $fill_ordered] of them in the fill order"
}
foreach name $fill_ordered slot [spread $fill_ordered $fill_slots] {
  place_on_edge $name $slot south $pin_length
  place_on_edge [regsub {^fill_in_} $name fill_out_] $slot north $pin_length
}

# Count the pins on each edge, and stop on any signal port left unplaced
set edges [dict create west 0 south 0 north 0 east 0]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0 || [[lindex $bpins 0] getPlacementStatus] in {NONE UNPLACED}} {
    error "pins: [$bterm getName] is not placed"
  }
  set bbox [[lindex $bpins 0] getBBox]
  if {[$bbox xMin] == [$die xMin]} {
    dict incr edges west
  } elseif {[$bbox yMin] == [$die yMin]} {
    dict incr edges south
  } elseif {[$bbox yMax] == [$die yMax]} {
    dict incr edges north
  } else {
    dict incr edges east
  }
}
puts "pins: [join [lmap {edge count} $edges {list $count $edge}] {, }]"
