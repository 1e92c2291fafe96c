# Placement settings of mti

set block [ord::get_db_block]
set die [$block getDieArea]
source $::env(MTI_FLOW_DIR)/strays.tcl
lassign [mti_port_region] port_x_low port_y_low port_x_high port_y_high

# Find the tile columns
set columns [dict create R0 {} MY {}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mti_tile"} {
    set bbox [$inst getBBox]
    dict lappend columns [$inst getOrient] [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
  }
}

# Keep the global placer out of the channels between tiles, which carry the
# west ports and the tile links, but for the west end of the result port's
# channel (strays.tcl). Repair and legalization can still put buffers
# there, since the blockages are soft.
set count 0
dict for {orient boxes} $columns {
  set boxes [lsort -integer -index 1 $boxes]
  for {set row 1} {$row < [llength $boxes]} {incr row} {
    lassign [lindex $boxes [expr {$row - 1}]] x_low - x_high y_low
    set y_high [lindex $boxes $row 1]
    if {[mti_port_register_on] && $orient eq "R0" && $y_low == $port_y_low} {
      set x_low $port_x_high
    }
    set channel [lmap value [list $x_low $y_low $x_high $y_high] {ord::dbu_to_microns $value}]
    create_blockage -soft -region $channel
    incr count
  }
}
puts "place: soft blockages over $count channels"

# Pre-place the fill register in the west logic strip across the middle of
# the spine and keep it fixed through global placement. Left to itself the
# placer puts it beside the south pins, which costs nothing in wire length, and
# leaves the whole height of the macro between it and the north pins.
set sram_low [$die xMax]
foreach inst [$block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    set sram_low [expr {min($sram_low, [[$inst getBBox] xMin])}]
  }
}
set clearance [ord::microns_to_dbu 2.0]
set strip_low [expr {[lindex [dict get $columns R0] 0 2] + $clearance}]
set strip_high [expr {$sram_low - $clearance}]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]

# Fill the rows nearest a given height site by site from the strip's west
# end, and hold the cells FIRM through global placement. Rows already holding
# fixed cells, taps and earlier groups among them, are skipped where taken.
proc hold_in_strip {insts strip_low strip_high target_y label} {
  global taken
  set block [ord::get_db_block]
  set rows {}
  foreach row [$block getRows] {
    set bbox [$row getBBox]
    if {[$bbox xMin] < $strip_high && [$bbox xMax] > $strip_low} {
      lappend rows [list [expr {abs([$bbox yMin] - $target_y)}] $row]
    }
  }
  set rows [lmap entry [lsort -integer -index 0 $rows] {lindex $entry 1}]
  set row_index 0
  set x ""
  foreach inst $insts {
    set width [[$inst getMaster] getWidth]
    while {1} {
      if {$row_index >= [llength $rows]} {
        error "place: no room for the $label in the west strip"
      }
      set row [lindex $rows $row_index]
      set site [[$row getSite] getWidth]
      lassign [$row getOrigin] origin_x origin_y
      if {$x eq ""} {
        set x [expr {$origin_x + (($strip_low - $origin_x + $site - 1) / $site) * $site}]
      }
      set row_end [expr {min($strip_high, [[$row getBBox] xMax])}]
      set clear [expr {$x + $width <= $row_end}]
      if {[dict exists $taken $origin_y]} {
        foreach span [dict get $taken $origin_y] {
          if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
            set clear 0
          }
        }
      }
      if {$clear} {
        break
      }
      incr x $site
      if {$x + $width > $row_end} {
        incr row_index
        set x ""
      }
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x $origin_y
    $inst setPlacementStatus FIRM
    dict lappend taken $origin_y [list $x [expr {$x + $width}]]
    incr x $width
  }
  puts "place: [llength $insts] $label cells fixed in [expr {$row_index + 1}] rows"
}

proc insts_matching {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

set ::taken [dict create]
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    set bbox [$inst getBBox]
    dict lappend ::taken [$bbox yMin] [list [$bbox xMin] [$bbox xMax]]
  }
}

set fill_register [insts_matching fill_path.fill_out_*]
if {[llength $fill_register] == 0} {
  error "place: no fill register found"
}
hold_in_strip $fill_register $strip_low $strip_high $middle "fill register"

# Pre-place the core reset synchronizer at the west end of the strip beside
# the rst_n pin's channel. Its output gates req_ready, ray_ready and
# res_valid, whose pins are in the channels above and below, and left to
# itself the placer puts it among the tiles' reset pins in the east strip,
# 400 um from those ports (top-3: res_valid at -78.5 ps).
set reset_sync [insts_matching reset_sync.*]
if {[llength $reset_sync] == 0} {
  error "place: no reset synchronizer found"
}
set rst_pin [$block findBTerm rst_n]
if {$rst_pin eq "NULL"} {
  error "place: no rst_n pin"
}
set rst_box [$rst_pin getBBox]
hold_in_strip $reset_sync $strip_low $strip_high [expr {([$rst_box yMin] + [$rst_box yMax]) / 2}] "reset synchronizer"

# With MTI_PORT_REGISTER, pre-place the result port's output register, its
# valid flag and the counters' registers of the result events (results,
# hits and stalls), which res_ready reaches, at the west end of their
# channel beside the res_* pins (strays.tcl). The path into the register
# from the skid register in the spine has the whole cycle.
if {[mti_port_register_on]} {
set result_port {}
foreach pattern {result_collector.output_q* result_collector.output_valid_q* counters.events_q?1?* counters.events_q?2?* counters.events_q?5?*} {
  set found [insts_matching $pattern]
  if {[llength $found] == 0} {
    error "place: no cell matches $pattern"
  }
  set result_port [concat $result_port $found]
}
set clearance [ord::microns_to_dbu 3.0]
hold_in_strip $result_port [expr {$port_x_low + $clearance}] [expr {$port_x_high - [ord::microns_to_dbu 1.0]}] \
  [expr {($port_y_low + $port_y_high) / 2}] "result port register"
foreach inst $result_port {
  set box [$inst getBBox]
  if {[$box yMin] < $port_y_low || [$box yMax] > $port_y_high} {
    error "place: [$inst getName] left the result port's channel"
  }
}
}
