# Buffer insertion for slew on the routed mti, sourced by eco_route.tcl
#
# A net with a pin over the slew or capacitance limit takes buffers, placed
# by rule from its pins' positions: where a load lies farther from the
# driver than -long um, one buffer halfway between the driver and the far
# loads' centre drives those loads; otherwise the loads are cut into groups
# of at most -group along the longer side of their box, each driven by a
# buffer at its centre. Positions are legalised afterwards.

namespace eval ::mti_buf {
  variable count 0
}

# Centre of an instance terminal, in microns
proc ::mti_buf::centre {term} {
  set box [$term getBBox]
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc ::mti_buf::distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Mean position of a list of {term x y}
proc ::mti_buf::mean {entries} {
  set x 0.0
  set y 0.0
  foreach entry $entries {
    set x [expr {$x + [lindex $entry 1]}]
    set y [expr {$y + [lindex $entry 2]}]
  }
  set n [llength $entries]
  list [expr {$x / $n}] [expr {$y / $n}]
}

# Insert one buffer of master -cell at -at in front of the given loads
proc ::mti_buf::insert {cell loads at} {
  variable count
  incr count
  set names [lmap entry $loads { [lindex $entry 0] getName }]
  set pins [lmap name $names { get_pins $name }]
  if {[llength $pins] != [llength $names]} {
    error "mti_buf: load pins not found among $names"
  }
  insert_buffer -buffer_cell $cell -load_pins $pins -location $at \
    -buffer_name eco_slew_$count -net_name eco_slew_net_$count
  puts "mti_buf: $cell at [format {%.2f %.2f} {*}$at] in front of [llength $names] loads ([lindex $names 0] ...)"
}

# Plan and insert the buffers of every net with a pin over a limit.
# Returns the number of buffers.
proc ::mti_buf::repair_slew {long group long_cell group_cell} {
  variable count
  set before $count
  set pins [concat [mti_eco::violators -max_slew] [mti_eco::violators -max_capacitance]]
  set nets {}
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      puts "mti_buf: $name is a port, left as it is"
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    dict set nets [$net getName] $net
  }
  foreach net [dict values $nets] {
    set driver ""
    set loads {}
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [centre $term]
      } elseif {[$term isInputSignal]} {
        lappend loads [list $term {*}[centre $term]]
      }
    }
    if {$driver eq "" || [llength $loads] == 0} {
      puts "mti_buf: [$net getName] has no driving cell or no load, left as it is"
      continue
    }
    set far 0.0
    foreach entry $loads {
      set far [expr {max($far, [distance $driver [lrange $entry 1 2]])}]
    }
    if {$far > $long} {
      # A long wire: one buffer halfway to the loads beyond half its reach
      set beyond [lmap entry $loads { if {[distance $driver [lrange $entry 1 2]] <= $far / 2} continue; set entry }]
      set centre [mean $beyond]
      set at [list [expr {([lindex $driver 0] + [lindex $centre 0]) / 2}] [expr {([lindex $driver 1] + [lindex $centre 1]) / 2}]]
      puts "mti_buf: [$net getName], [llength $loads] loads, farthest [format %.1f $far] um from its driver"
      insert $long_cell $beyond $at
    } else {
      # A wide fanout: groups along the longer side of the loads' box
      set xs [lmap entry $loads { lindex $entry 1 }]
      set ys [lmap entry $loads { lindex $entry 2 }]
      set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
      set sorted [lsort -real -index $axis $loads]
      set groups [expr {max(2, int(ceil([llength $loads] / double($group))))}]
      set size [expr {int(ceil([llength $loads] / double($groups)))}]
      puts "mti_buf: [$net getName], [llength $loads] loads within [format %.1f $far] um, in $groups groups"
      for {set first 0} {$first < [llength $sorted]} {incr first $size} {
        set part [lrange $sorted $first [expr {$first + $size - 1}]]
        insert $group_cell $part [mean $part]
      }
    }
  }
  return [expr {$count - $before}]
}
