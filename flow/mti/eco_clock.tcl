# Clock ECO of the routed mti: balance the SRAMs' clock pins
#
# post_cts.tcl hangs the ten SRAM clock pins on one trunk buffer amid them,
# with a buffer at each pin and delay buffers that balance them on placement
# parasitics. On routed wires the pins spread from 485.1 to 627.5 ps at SS
# (top-14e), against the registers' 537.4 to 603.2 ps: the trunk net is a
# star whose far branches (vertex banks 4, 5 and 8) reach their pin buffers
# 138 to 149 ps after the trunk buffer's output, the nearest 9 ps after it,
# and the delay buffers were set for shorter wires. Sourced by eco.tcl with
# the routed parasitics read, the constraints in place and an incremental global
# route open. The timer estimates the nets that the edits make by placement,
# so the arrivals after an edit are estimates until the route is extracted.

# Return the middle of the slow corner's rising clk arrival at a pin, in ps
proc mti_slow_arrival {pin_name} {
  set sides [dict get [mti_arrivals [get_pins $pin_name] clk] slow]
  return [expr {([dict get $sides min] + [dict get $sides max]) / 2.0}]
}

proc mti_driver_iterm {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return ""
}

proc mti_input_iterm {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal]} {
      return $pin
    }
  }
  return ""
}

# Take a buffer out of a clock net: its loads move to its input net, which
# is listed in ::mti_eco_nets for the route
set ::mti_eco_nets {}
proc mti_remove_clock_buffer {inst} {
  set input [[mti_input_iterm $inst] getNet]
  lappend ::mti_eco_nets $input
  set output [[$inst findITerm Y] getNet]
  foreach pin [$output getITerms] {
    if {[$pin getInst] ne $inst} {
      $pin disconnect
      $pin connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

proc mti_sram_clock_balance {block} {
  # Target: the spine's registers' mean arrival, 30 ps early, as in post_cts.tcl
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock clk -clock_pins] {
    set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
    if {![$master isBlock] && ![string match ICG* [$master getName]]} {
      set sides [dict get [mti_arrivals $pin clk] slow]
      set sum [expr {$sum + ([dict get $sides min] + [dict get $sides max]) / 2.0}]
      incr count
    }
  }
  set target [expr {$sum / $count - 30.0}]
  set srams {}
  foreach inst [$block getInsts] {
    if {[string match fakeram* [[$inst getMaster] getName]]} {
      lappend srams $inst
    }
  }
  puts [format "eco_clock: target %.1f ps at SS for %d SRAM clock pins" $target [llength $srams]]

  # Move each pin toward the target by whole delay buffers (about 30 ps at
  # SS): take out delay buffers ahead of a late pin, or add them ahead of an
  # early one. The decisions read the routed trunk, which these edits leave
  # as it is. A repeater on the trunk's far branches was tried in a probe on
  # top-14e, but the timer then estimated the whole trunk by placement,
  # which moved the other pins by -37 to +15 ps, so the delays that followed
  # would have been set on estimates.
  set step 30.0
  foreach inst $srams {
    set pin_name [$inst getName]/clk
    set before [mti_slow_arrival $pin_name]
    set gap [expr {$before - $target}]
    set moves [expr {int(abs($gap) / $step + 0.5)}]
    set done 0
    for {set index 0} {$index < $moves} {incr index} {
      set net [[$inst findITerm clk] getNet]
      if {$gap > 0} {
        set driver [[mti_driver_iterm $net] getInst]
        if {![string match clock_delay* [$driver getName]]} {
          break
        }
        mti_remove_clock_buffer $driver
      } else {
        lassign [[$inst findITerm clk] getAvgXY] found x y
        set box [$inst getBBox]
        set x [expr {$x - [$box xMin] < [$box xMax] - $x ? [$box xMin] - [ord::microns_to_dbu 2.0] : [$box xMax] + [ord::microns_to_dbu 2.0]}]
        insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [get_pins $pin_name] \
          -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
          -buffer_name clock_delay -net_name clock_delay_net
        [[$inst findITerm clk] getNet] setSigType CLOCK
      }
      incr done
    }
    puts [format "eco_clock: %s %.1f ps, %+.1f ps from the target, %s %d delay buffers, now %.1f ps" $pin_name $before $gap \
      [expr {$gap > 0 ? "took out" : "added"}] $done [mti_slow_arrival $pin_name]]
  }
}

# Give each far hclk leaf a buffer amid its registers. The tree builder
# left hclk's leaf buffers beside its root, in the spine, up to 68.9 um from
# the AHB slave's registers at the west channel (top-14), and those leaf
# wires gave the registers 105.75 ps of clock slew at TT against the 60 ps
# limit (top-signoff-1). A leaf whose buffer stands more than 10 um from the
# middle of its registers gets a new buffer there, which legalization places
# as it places the repair's buffers. Moving the leaf buffers themselves left
# six cells off the site grid after the ECO's legalization (DPL-0006, top-15).
proc mti_hclk_leaf_buffer {block} {
  set leaves {}
  foreach inst [$block getInsts] {
    if {[string match clkbuf_*_hclk [$inst getName]]} {
      lappend leaves $inst
    }
  }
  set added 0
  foreach inst $leaves {
    set net [[$inst findITerm Y] getNet]
    set sum_x 0
    set sum_y 0
    set sinks {}
    set leaf 1
    foreach pin [$net getITerms] {
      if {[$pin getInst] eq $inst} {
        continue
      }
      if {[string match clkbuf* [[$pin getInst] getName]]} {
        set leaf 0
        break
      }
      lassign [$pin getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
      lappend sinks [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]]
    }
    if {!$leaf || [llength $sinks] == 0} {
      continue
    }
    set x [expr {$sum_x / [llength $sinks]}]
    set y [expr {$sum_y / [llength $sinks]}]
    lassign [$inst getLocation] old_x old_y
    set distance [expr {abs($x - $old_x) + abs($y - $old_y)}]
    if {$distance < [ord::microns_to_dbu 10.0]} {
      continue
    }
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $sinks \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name hclk_leaf -net_name hclk_leaf_net
    [[sta::sta_to_db_pin [lindex $sinks 0]] getNet] setSigType CLOCK
    incr added
    puts [format "eco_clock: %s's %d registers get a buffer %.1f um away, amid them" [$inst getName] \
      [llength $sinks] [ord::dbu_to_microns $distance]]
  }
  puts "eco_clock: $added hclk leaf buffers added"
}

# Move each far clk leaf buffer to the middle of its registers. The tree
# builder left the leaf buffers of some gated branches beside their clock
# gate, up to 43.4 um from the dispatcher's data registers (top-15), and
# those leaf wires gave 21 registers 95.7 ps of clock slew at TT against the
# 60 ps limit (top-signoff-5). Moving the buffer adds no stage, so the
# registers keep their place in the skew. The buffer goes to a site of the
# nearest row, and legalization then places it with the repair's cells.
proc mti_clock_leaf_move {block} {
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match clkbuf_* $name] || [string match *hclk* $name]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    set sum_x 0
    set sum_y 0
    set count 0
    set leaf 1
    foreach pin [$net getITerms] {
      if {[$pin getInst] eq $inst} {
        continue
      }
      set master [[$pin getInst] getMaster]
      if {[string match BUF* [$master getName]] || [$master isBlock]} {
        set leaf 0
        break
      }
      lassign [$pin getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
    if {!$leaf || $count == 0} {
      continue
    }
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]
    lassign [$inst getLocation] old_x old_y
    set distance [expr {abs($x - $old_x) + abs($y - $old_y)}]
    if {$distance < [ord::microns_to_dbu 20.0]} {
      continue
    }
    set master [$inst getMaster]

    # Take the row nearest the middle, since rows stop at the SRAMs
    set site_row ""
    set best 0
    foreach row [$block getRows] {
      set box [$row getBBox]
      set row_x [expr {min(max($x, [$box xMin]), [$box xMax] - [$master getWidth])}]
      set row_y [expr {min(max($y, [$box yMin]), [$box yMax])}]
      set gap [expr {abs($row_x - $x) + abs($row_y - $y)}]
      if {$site_row eq "" || $gap < $best} {
        set site_row $row
        set best $gap
        set target_x $row_x
      }
    }

    # Snap the buffer to a site of that row, since legalization left moved
    # cells off the site grid (DPL-0006, 11 cells in a trial on top-16)
    lassign [$site_row getOrigin] row_x row_y
    set pitch [$site_row getSpacing]
    set site_x [expr {$row_x + (max($target_x - [$master getWidth] / 2 - $row_x, 0) / $pitch) * $pitch}]
    $inst setPlacementStatus PLACED
    $inst setOrient [$site_row getOrient]
    $inst setLocation $site_x $row_y
    incr moved
    puts [format "eco_clock: %s moved %.1f um, to the middle of its %d registers" $name \
      [ord::dbu_to_microns $distance] $count]
  }
  puts "eco_clock: $moved clk leaf buffers moved"
}
