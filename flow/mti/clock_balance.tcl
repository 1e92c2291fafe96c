# Balancing of the clk groups of mti

# A group is a pin that can be delayed, with the clock pins whose arrival
# it sets: a row's free-running register tree (the driver of
# clock_row_<k>_net_regs), a tile's clk pin with the tile's own latency, an
# SRAM's clk pin, and a clock gate with the registers below it.

# Clock the SRAMs 30 ps ahead of the registers, within the skew budget, to
# give their inputs' 50 ps of hold some room
set ::mti_sram_offset -30.0

proc mti_driver_of {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getInst]
    }
  }
  return ""
}

# Return the clock gate above a clock net, or an empty string
proc mti_gate_above {net} {
  while {1} {
    set driver [mti_driver_of $net]
    if {$driver eq "" || [string match ICG* [[$driver getMaster] getName]]} {
      return $driver
    }
    if {![regexp {^(BUF|CKINV|INV)} [[$driver getMaster] getName]]} {
      return ""
    }
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal]} {
        set net [$pin getNet]
      }
    }
  }
}

# Return the row tree root (clock_row_<k>_net_regs, or the result port's
# clock_port_net_regs) above a clock net, or an empty string
proc mti_row_root_above {net} {
  while {1} {
    if {[regexp {^clock_(row_\d+|port)_net_regs$} [$net getName]]} {
      return $net
    }
    set driver [mti_driver_of $net]
    if {$driver eq "" || ![regexp {^(BUF|CKINV|INV)} [[$driver getMaster] getName]]} {
      return ""
    }
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal]} {
        set net [$pin getNet]
      }
    }
  }
}

# Return the middle of the slow corner's rising arrival at a net's driver
proc mti_net_arrival {net} {
  set driver [mti_driver_of $net]
  if {$driver eq ""} {
    return 0.0
  }
  foreach pin [$driver getITerms] {
    if {[$pin isOutputSignal]} {
      set name [$pin getName]
    }
  }
  set sides [dict get [mti_arrivals [get_pins $name] clk] slow]
  return [expr {([dict get $sides min] + [dict get $sides max]) / 2.0}]
}

# Return the mean of the slow corner's middle arrivals at pins, plus a latency
proc mti_mean_arrival {pins latency} {
  set sum 0.0
  foreach pin $pins {
    set sides [dict get [mti_arrivals $pin clk] slow]
    set sum [expr {$sum + ([dict get $sides min] + [dict get $sides max]) / 2.0}]
  }
  return [expr {$sum / [llength $pins] + $latency}]
}

# Return a percentile of the spine registers' arrivals at the slow corner,
# the target of the balancing
proc mti_spine_target {label fraction} {
  set spine {}
  foreach pin [all_registers -clock clk -clock_pins] {
    set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
    if {![$master isBlock] && ![string match ICG* [$master getName]]} {
      lappend spine $pin
    }
  }
  set arrivals [lsort -real [lmap pin $spine {mti_mean_arrival [list $pin] 0.0}]]
  set target [lindex $arrivals [expr {int($fraction * [llength $arrivals])}]]
  puts [format "%s: spine registers from %.1f to %.1f ps at SS, target %.1f ps at %.0f%%" $label \
    [lindex $arrivals 0] [lindex $arrivals end] $target [expr {100 * $fraction}]]
  return $target
}

# Return the groups as {inst pin_name sinks latency}
proc mti_clock_groups {block} {
  set tile_latency [dict get [mti_tile_latency] slow]
  set gated {}
  set free {}
  foreach pin [all_registers -clock clk -clock_pins] {
    set db_pin [sta::sta_to_db_pin $pin]
    set master [$db_pin getInst]
    set master [$master getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    set net [$db_pin getNet]
    set gate [mti_gate_above $net]
    if {$gate ne ""} {
      dict lappend gated [$gate getName] $pin
    } else {
      set root [mti_row_root_above $net]
      if {$root ne ""} {
        dict lappend free [$root getName] $pin
      }
    }
  }
  set groups {}
  dict for {name pins} $free {
    lappend groups [list [mti_driver_of [$block findNet $name]] A $pins 0.0]
  }
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "mti_tile"} {
      lappend groups [list $inst clk [list [get_pins [$inst getName]/clk]] $tile_latency]
    } elseif {[string match fakeram* $master]} {
      lappend groups [list $inst clk [list [get_pins [$inst getName]/clk]] [expr {-$::mti_sram_offset}]]
    } elseif {[string match ICG* $master] && [dict exists $gated [$inst getName]]} {
      lappend groups [list $inst CLK [dict get $gated [$inst getName]] 0.0]
    }
  }
  return $groups
}

# Put a clock buffer in front of a clock pin. A macro's buffer goes just
# outside the edge that holds the pin.
proc mti_buffer_clock_pin {inst pin_name name} {
  set pin [$inst findITerm $pin_name]
  lassign [$pin getAvgXY] found x y
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set offset [ord::microns_to_dbu 2.0]
    if {$x - [$box xMin] < [$box xMax] - $x} {
      set x [expr {[$box xMin] - $offset}]
    } else {
      set x [expr {[$box xMax] + $offset}]
    }
  }
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [get_pins [$inst getName]/$pin_name] \
    -location $location -buffer_name $name -net_name ${name}_net
  [$pin getNet] setSigType CLOCK
}

# Take a buffer out of a clock net: its loads move to its input net. The
# resizer's remove_buffers keeps the parasitics' state; loads moved and the
# buffer destroyed by hand stopped a later round with EST-0104
# (inconsistent parasitics state). remove_buffers with no name takes out
# every buffer, the clock tree's too, so the name is checked first and the
# count after.
proc mti_remove_clock_buffer {inst} {
  set block [ord::get_db_block]
  set name [$inst getName]
  if {$name eq "" || [$block findInst $name] eq "NULL"} {
    error "clock_balance: no buffer named '$name' to take out"
  }
  set count [llength [$block getInsts]]
  remove_buffers $name
  if {[llength [$block getInsts]] != $count - 1 || [$block findInst $name] ne "NULL"} {
    error "clock_balance: remove_buffers $name left [llength [$block getInsts]] cells of $count"
  }
}

# One round of balancing: delay each group that arrives more than half a
# step ahead of the target by as many buffers as the gap holds, and, when
# remove is set, take out the delay buffers ahead of a group that arrives
# more than half a step after it. Returns the number of buffers added and
# taken out. The gap is rounded to the nearest step both ways.
proc mti_balance_round {groups target step remove} {
  set added 0
  set removed 0
  foreach group $groups {
    lassign $group inst pin_name sinks latency
    set buffers [expr {round(($target - [mti_mean_arrival $sinks $latency]) / $step)}]
    for {set index 0} {$index < $buffers} {incr index} {
      mti_buffer_clock_pin $inst $pin_name clock_delay
      incr added
    }
    if {$remove} {
      for {set index 0} {$index < -$buffers} {incr index} {
        set driver [mti_driver_of [[$inst findITerm $pin_name] getNet]]
        if {$driver eq "" || ![string match clock_delay* [$driver getName]]} {
          break
        }
        mti_remove_clock_buffer $driver
        incr removed
      }
    }
  }
  return [list $added $removed]
}
