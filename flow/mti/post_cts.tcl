# After the clock tree of mti

set block [ord::get_db_block]
source $::env(MTI_FLOW_DIR)/clock_report.tcl

# Put a clock buffer in front of a clock pin. A macro's buffer goes just
# outside the edge that holds the pin.
proc buffer_clock_pin {inst pin_name name} {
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

# Return the clock gate above a clock net, or an empty string
proc gate_above {net} {
  while {1} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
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

proc driver_of {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getInst]
    }
  }
  return ""
}

# Return the middle of the slow corner's rising arrival at a net's driver
proc net_arrival {net} {
  set driver [driver_of $net]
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

proc mean_arrival {pins latency} {
  set sum 0.0
  foreach pin $pins {
    set sides [dict get [mti_arrivals $pin clk] slow]
    set sum [expr {$sum + ([dict get $sides min] + [dict get $sides max]) / 2.0}]
  }
  return [expr {$sum / [llength $pins] + $latency}]
}

# Take the spine registers' 90th percentile arrival at the slow corner as
# the target. Balanced to their mean of 475.6 ps, the latest gated
# registers stayed at 525.6 ps, and skew was 84.9 ps on placement
# parasitics (a trial on top-19's placement).
set spine {}
foreach pin [all_registers -clock clk -clock_pins] {
  set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
  if {![$master isBlock] && ![string match ICG* [$master getName]]} {
    lappend spine $pin
  }
}
set arrivals [lsort -real [lmap pin $spine {mean_arrival [list $pin] 0.0}]]
set target [lindex $arrivals [expr {int(0.9 * [llength $arrivals])}]]
puts [format "post_cts: spine registers from %.1f to %.1f ps at SS, target %.1f ps" \
  [lindex $arrivals 0] [lindex $arrivals end] $target]

# Clock the SRAMs 30 ps ahead of the registers, within the skew budget, to
# give their inputs' 50 ps of hold some room
set sram_offset -30.0

# Hang each row's SRAMs on that row's tap through a branch buffer amid them
# and a buffer at each pin, and let the balancing below add the rest. As
# one trunk to all ten SRAMs, the clock joined its buffer to the pin buffers
# over 304 um and spread them over 215 ps at global route (top-18). Tapped
# off the row's register tree, they moved with the delay buffers that
# balance its registers, and came 46 ps late (a trial on top-19's
# placement).
set sram_pins {}
foreach name $::mti_sram_clocks {
  set pin [[$block findInst $name] findITerm clk]
  lassign [$pin getAvgXY] found x y
  dict lappend sram_pins [row_band $y] $pin
}
dict for {band pins} $sram_pins {
  set tap [$block findNet clock_row_${band}_net]
  set sum_x 0
  set sum_y 0
  set loads {}
  foreach pin $pins {
    $pin connect $tap
    lassign [$pin getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
    lappend loads [get_pins [[$pin getInst] getName]/clk]
  }
  estimate_parasitics -placement
  set location [list [ord::dbu_to_microns [expr {$sum_x / [llength $pins]}]] \
    [ord::dbu_to_microns [expr {$sum_y / [llength $pins]}]]]
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $loads -location $location \
    -buffer_name sram_clock_branch -net_name sram_clock_branch_net
  [[lindex $pins 0] getNet] setSigType CLOCK
  foreach pin $pins {
    buffer_clock_pin [$pin getInst] clk sram_clock_buffer
  }
  estimate_parasitics -placement
  puts [format "post_cts: row %s, %d SRAM clock pins on %s at %.1f ps" $band [llength $pins] [$tap getName] [net_arrival $tap]]
}

# List what can be delayed: each tile with its own latency from its Liberty
# view, each SRAM, and each clock gate with the registers below it
set tile_latency [dict get [mti_tile_latency] slow]
set gated {}
foreach pin [all_registers -clock clk -clock_pins] {
  set net [[sta::sta_to_db_pin $pin] getNet]
  set gate [gate_above $net]
  if {$gate ne ""} {
    dict lappend gated [$gate getName] $pin
  }
}
set groups {}
set free {}
foreach pin [all_registers -clock clk -clock_pins] {
  set db_pin [sta::sta_to_db_pin $pin]
  set master [[$db_pin getInst] getMaster]
  if {![$master isBlock] && ![string match ICG* [$master getName]] && ![mti_is_gated [$db_pin getNet]]} {
    lassign [$db_pin getAvgXY] found x y
    dict lappend free [row_band $y] $pin
  }
}
dict for {band pins} $free {
  set root [$block findNet clock_row_${band}_net_regs]
  if {$root ne "NULL"} {
    lappend groups [list [driver_of $root] A $pins 0.0]
  }
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "mti_tile"} {
    lappend groups [list $inst clk [list [get_pins [$inst getName]/clk]] $tile_latency]
  } elseif {[string match fakeram* $master]} {
    lappend groups [list $inst clk [list [get_pins [$inst getName]/clk]] [expr {-$sram_offset}]]
  } elseif {[string match ICG* $master]} {
    lappend groups [list $inst CLK [dict get $gated [$inst getName]] 0.0]
  }
}

# Delay every group that arrives more than half a buffer ahead of its
# target, by as many buffers as the gap holds. The tree builder balanced the
# tiles and the clock gates against each other by estimate, which left the
# tiles about 50 ps early and the gated registers 80 ps apart.
set step 25.0
for {set round 1} {$round <= 6} {incr round} {
  set delayed 0
  foreach group $groups {
    lassign $group inst pin_name sinks latency
    set buffers [expr {int(($target - [mean_arrival $sinks $latency]) / $step + 0.5)}]
    for {set index 0} {$index < $buffers} {incr index} {
      buffer_clock_pin $inst $pin_name clock_delay
      incr delayed
    }
  }
  puts [format "post_cts: round %d, %d delay buffers toward %.1f ps" $round $delayed $target]
  if {!$delayed} {
    break
  }
  estimate_parasitics -placement
}
mti_clock_report tree

# Read the constraints again now that the tree is built, so that the port
# delays count from the mean arrival of clk, then repair and legalize. The
# flow has unset SDC_FILE by this stage, and the constraints find their
# shared part beside it.
set ::clock_tree_built 1
set ::env(SDC_FILE) $::env(MTI_FLOW_SDC)
read_sdc $::env(MTI_FLOW_SDC)
estimate_parasitics -placement

# Repair with the margins of the back end. Setup repair works on the worst
# tenth of the failing endpoints, because at 100% it spent 20 minutes on the
# rest without moving the worst. Hold repair may add buffers up to 40% of the
# instances, since the SRAMs' 50 ps hold and the scan chains between clock
# groups took more than the default 20%.
set ::env(SETUP_SLACK_MARGIN) $::env(MTI_SETUP_MARGIN)
set ::env(HOLD_SLACK_MARGIN) $::env(MTI_HOLD_MARGIN)
set ::env(TNS_END_PERCENT) 10

# Free the kit's hold buffers for this repair only. The platform bars every
# *xp* cell, and with BUFx2 alone the scan inputs took 6,290 hold buffers,
# whose crowding overflowed global routing beside the SRAM columns.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing_helper -max_buffer_percent 40
detailed_placement
estimate_parasitics -placement

# Keep SLVT within its share after repair
source $::env(MTI_FLOW_COMMON)/vt_plan.tcl
if {[vt::limit 27.0 30.0]} {
  detailed_placement
  estimate_parasitics -placement
}
puts [vt::report cts]
mti_clock_report cts
