# Wires of the worst setup paths of mti, for tracing a route's detours
#
# Run through the flow's RUN_SCRIPT with MTI_PATH_ODB (a database in the
# results folder), MTI_PATH_SPEF (its extraction, or "placement" for
# placement parasitics), MTI_PATH_COUNT (paths to list in each group) and,
# if given, MTI_PATH_TO (a pattern of endpoint pins) and MTI_PATH_SDC (the
# database's constraints, by default named after it). For each net of
# each path it prints the driver and its place, the span of the net's
# pins (half-perimeter), the routed wire length, the guide count and the wire delay and slew at the path's next pin, so that a
# wire much longer than its span (a detour) tells itself from a driver
# placed far from its load.

source $::env(SCRIPTS_DIR)/load.tcl
set sdc [file rootname $::env(MTI_PATH_ODB)].sdc
if {[info exists ::env(MTI_PATH_SDC)] && $::env(MTI_PATH_SDC) ne ""} {
  set sdc $::env(MTI_PATH_SDC)
}
load_design $::env(MTI_PATH_ODB) $sdc
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(MTI_FLOW_SDC)
set_propagated_clock [all_clocks]
if {$::env(MTI_PATH_SPEF) eq "placement"} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
} else {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(MTI_PATH_SPEF)
  }
}

# Place of a pin of a cell or of a port, in dbu
proc pin_place {dbpin} {
  if {[string match *dbBTerm $dbpin]} {
    lassign [$dbpin getFirstPinLocation] found x y
  } else {
    lassign [$dbpin getAvgXY] found x y
  }
  return [list $x $y]
}

proc um {dbu} {
  return [format %.1f [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

# Routed length of a wire in dbu, summed over its decoded segments. A branch
# that starts at a junction counts from its second point, so the sum is a
# lower bound; on nets without junctions it was within 1% of
# report_wire_length -detailed_route. (dbWire's getLength returns an
# unusable pointer in Tcl.)
proc wire_length {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set length 0
  set previous ""
  while {1} {
    set op [$decoder next]
    if {$op == $::odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op == $::odb::dbWireDecoder_PATH || $op == $::odb::dbWireDecoder_SHORT
        || $op == $::odb::dbWireDecoder_JUNCTION} {
      set previous ""
    } elseif {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
      set point [$decoder getPoint]
      if {$previous ne ""} {
        set length [expr {$length + abs([lindex $point 0] - [lindex $previous 0])
          + abs([lindex $point 1] - [lindex $previous 1])}]
      }
      set previous $point
    }
  }
  return $length
}

# Span and routed length of a net, in um, and its guide count
proc net_facts {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  set span 0
  if {[llength $xs]} {
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  }
  set wire [$net getWire]
  set length 0
  if {$wire ne "NULL"} {
    set length [wire_length $wire]
  }
  return [list [um $span] [um $length] [llength [$net getGuides]]]
}

set count $::env(MTI_PATH_COUNT)
set to {}
if {[info exists ::env(MTI_PATH_TO)] && $::env(MTI_PATH_TO) ne ""} {
  set to [list -to [get_pins $::env(MTI_PATH_TO)]]
}
set paths [find_timing_paths -path_delay max -corner slow -group_path_count $count \
  -endpoint_path_count 1 -sort_by_slack {*}$to]
# Take each path's pins before querying arrivals, which may search again
# and free the path ends
set listed {}
foreach path $paths {
  lappend listed [list [get_full_name [$path pin]] [sta::time_sta_ui [$path slack]] \
    [lreverse [[$path path] pins]]]
}
foreach entry $listed {
  lassign $entry endpoint slack pins
  puts [format "path_nets: endpoint %s slack %.1f ps" $endpoint $slack]
  set previous_arrival 0
  set previous_pin ""
  foreach pin $pins {
    # The pin's latest arrival, rise or fall: on the worst path this is
    # the path's own, to within the other edge's delay
    set arrival [tcl::mathfunc::max [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]]
    if {[$pin is_top_level_port]} {
      set dbpin [$block findBTerm [get_full_name $pin]]
    } else {
      set dbpin [sta::sta_to_db_pin $pin]
    }
    # A load pin: the step from the previous point is the net's wire delay
    if {$previous_pin ne "" && [$pin is_load]} {
      set net [$dbpin getNet]
      lassign [pin_place $dbpin] x y
      lassign [net_facts $net] span length guides
      set slew [get_property $pin slew_max]
      puts [format "path_nets:   net %s span %s um wire %s um guides %d, wire delay %.1f ps, slew %.1f ps at %s (%s %s)" \
        [$net getName] $span $length $guides [expr {$arrival - $previous_arrival}] $slew \
        [get_full_name $pin] [um $x] [um $y]]
    } elseif {[$pin is_driver]} {
      lassign [pin_place $dbpin] x y
      set cell ""
      if {[string match *dbITerm $dbpin]} {
        set cell [[[$dbpin getInst] getMaster] getName]
      }
      puts [format "path_nets:   driver %s %s at (%s %s) arrival %.1f ps" [get_full_name $pin] $cell \
        [um $x] [um $y] $arrival]
    }
    set previous_arrival $arrival
    set previous_pin $pin
  }
}
puts "path_nets: done"
