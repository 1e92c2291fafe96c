# Threshold swaps for slew and hold on the routed mti, sourced by eco_vt.tcl
#
# A swap keeps a cell's footprint and pins, so that every wire stays as
# routed. Drivers of pins over the slew or capacitance limit take a faster
# flavour; cells on paths that miss hold take a slower one where their
# setup slack allows it.

namespace eval ::mti_eco {
  variable faster {R L L SL}
  variable slower {SL L L R}
  # Cells made faster for slew, which the hold repair leaves alone
  variable fast_cells {}
}

# The twin of a master in the next flavour of a step list, or ""
proc ::mti_eco::twin {master steps} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem flavour]} {
    return ""
  }
  if {![dict exists $steps $flavour]} {
    return ""
  }
  set twin [[ord::get_db] findMaster $stem[dict get $steps $flavour]]
  if {$twin eq "NULL"} {
    return ""
  }
  return $twin
}

# The pins that a report_check_types listing gives as violated. Every line
# is either a violation, a header or blank, so that an unread line stops
# the stage.
proc ::mti_eco::violators {option} {
  set text [sta::redirect_string_begin; report_check_types $option -violators; sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} [string trim $line] -> pin]} {
      lappend pins $pin
    } elseif {[string trim $line] ne "" && ![regexp {^(max slew|max capacitance|Pin\s+Limit|-+)} [string trim $line]]} {
      error "mti_eco: unread line in report_check_types $option: $line"
    }
  }
  return [lsort -unique $pins]
}

# Give the driver of each pin over the slew or capacitance limit a faster
# flavour, for up to three rounds. Returns the number of swaps.
proc ::mti_eco::repair_slew {} {
  variable faster
  variable fast_cells
  set swaps 0
  for {set round 1} {$round <= 3} {incr round} {
    set pins [concat [violators -max_slew] [violators -max_capacitance]]
    set done {}
    set round_swaps 0
    set kept 0
    foreach name $pins {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        # A port
        incr kept
        continue
      }
      set net [[sta::sta_to_db_pin $pin] getNet]
      set driver ""
      foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
          set driver [$term getInst]
        }
      }
      if {$driver eq "" || [dict exists $done [$driver getName]]} {
        incr kept
        continue
      }
      dict set done [$driver getName] 1
      set twin [twin [[$driver getMaster] getName] $faster]
      if {$twin eq ""} {
        incr kept
        continue
      }
      $driver swapMaster $twin
      dict set fast_cells [$driver getName] 1
      incr round_swaps
    }
    puts "mti_eco: slew round $round, [llength $pins] pins over a limit, $round_swaps drivers made faster, $kept left"
    incr swaps $round_swaps
    if {$round_swaps == 0} {
      break
    }
  }
  return $swaps
}

# Worst setup slack through an instance's signal pins, over the loaded corners
proc ::mti_eco::setup_slack {inst} {
  set worst 1e30
  foreach pin [$inst getITerms] {
    if {![$pin isOutputSignal] && ![$pin isInputSignal]} {
      continue
    }
    set slack [get_property [get_pins [$pin getName]] slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Slow one cell on the worst path into each endpoint that misses hold by
# more than -margin at a loaded corner: the cell nearest the endpoint that is
# no register, macro, latch or clock cell, has a slower flavour, and keeps at
# least -setup ps of setup slack on each of its pins after the swap (a swap
# that leaves less, or does not raise the endpoint's hold slack, is taken
# back). A register is not slowed, since a slower register's own setup
# time at its data pin is not in the slack through its outputs. The swaps
# keep the routed parasitics that eco_vt.tcl read (a swapped port buffer
# on top-23's route kept its net's extracted delay); with parasitics
# estimated by placement, as in a trial on the tree's database, a swapped
# cell's nets lose their estimate and the figures mislead. One cell an endpoint a
# round, each swap timed after the ones before it, for up to -rounds rounds;
# a round that leaves the worst setup slack of a loaded corner lower is
# taken back whole. Returns the number of swaps.
proc ::mti_eco::repair_hold {margin setup rounds} {
  variable slower
  variable fast_cells
  set swaps 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set ends {}
    foreach corner $::env(CORNERS) {
      foreach end [find_timing_paths -path_delay min -corner $corner -group_path_count 1000 \
                     -endpoint_path_count 1 -slack_max $margin] {
        set points {}
        foreach point [get_property $end points] {
          lappend points [get_full_name [get_property $point pin]]
        }
        lappend ends [list [get_full_name [get_property $end endpoint]] [get_property $end slack] $points]
      }
    }
    set round_swaps 0
    set taken_back 0
    set stuck 0
    set touched {}
    set made {}
    set worst_before [worst_setup]
    foreach end $ends {
      lassign $end endpoint slack points
      set swapped 0
      # Walk back from the endpoint over the drivers' output pins
      foreach name [lreverse [lrange $points 0 end-1]] {
        set pin [get_pins -quiet $name]
        if {$pin eq "" || [get_property $pin direction] ne "output"} {
          continue
        }
        set inst [[sta::sta_to_db_pin $pin] getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [dict exists $touched [$inst getName]] || [dict exists $fast_cells [$inst getName]]} {
          continue
        }
        if {[vt::drives_clock $inst] || [regexp {^(DFF|SDF|ICG|DHL|DLL)} [$master getName]]} {
          continue
        }
        set twin [twin [$master getName] $slower]
        if {$twin eq ""} {
          continue
        }
        dict set touched [$inst getName] 1
        set hold_before [hold_slack $endpoint]
        $inst swapMaster $twin
        if {[setup_slack $inst] < $setup || [hold_slack $endpoint] <= $hold_before + 0.1} {
          $inst swapMaster $master
          incr taken_back
          continue
        }
        incr round_swaps
        lappend made [list $inst $master]
        set swapped 1
        break
      }
      if {!$swapped} {
        incr stuck
      }
    }
    set worst_after [worst_setup]
    puts "mti_eco: hold round $round, [llength $ends] endpoint paths under $margin ps, $round_swaps cells slowed,\
      $taken_back swaps taken back, $stuck paths with no cell to slow; worst setup $worst_before to $worst_after ps"
    if {[worst_lower $worst_before $worst_after]} {
      foreach entry $made {
        lassign $entry inst master
        $inst swapMaster $master
      }
      puts "mti_eco: hold round $round taken back, since it lowered the worst setup slack"
      break
    }
    incr swaps $round_swaps
    if {$round_swaps == 0} {
      break
    }
  }
  return $swaps
}

# Worst setup slack at each loaded corner, from the paths themselves
proc ::mti_eco::worst_setup {} {
  set worst {}
  foreach corner $::env(CORNERS) {
    set slack 1e30
    foreach end [find_timing_paths -path_delay max -corner $corner -group_path_count 1 -endpoint_path_count 1] {
      set slack [expr {min($slack, [get_property $end slack])}]
    }
    lappend worst [format %.1f $slack]
  }
  return $worst
}

# Whether any corner's worst setup slack fell by more than 0.5 ps
proc ::mti_eco::worst_lower {before after} {
  foreach old $before new $after {
    if {$new < $old - 0.5} {
      return 1
    }
  }
  return 0
}

# Hold slack of an endpoint pin or port, over the loaded corners
proc ::mti_eco::hold_slack {name} {
  set object [get_pins -quiet $name]
  if {$object eq ""} {
    set object [get_ports $name]
  }
  set slack [get_property $object slack_min]
  if {$slack eq ""} {
    return 1e30
  }
  return $slack
}
