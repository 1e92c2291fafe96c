# Clock of mti at global route

source $::env(MTI_FLOW_DIR)/clock_report.tcl
source $::env(MTI_FLOW_DIR)/clock_balance.tcl

# Balance the clock again on the global routes' parasitics, after the
# stage's first full route and before the flow's repair. Balanced on
# placement parasitics after the tree, the wire from a row tap to its
# group's delay buffers was put at about 30 ps and routed at 136.4 ps, and
# the flat clock read 645.8 ps with 211.3 ps of skew at SS (top-21). The
# global routes' estimate came within 2.2 ps of the extracted figures there.
proc mti_global_route_clock {} {
  set block [ord::get_db_block]
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
  mti_clock_report global_route_first

  # Leaf buffers amid their registers, for the clock slew at TT. Legalize
  # first, because insert_buffer's legalization stopped with signal 8 in
  # Opendp::pointOffMacro before the placer's grid was set up in the session.
  # As in the flow's repair, the router learns of the edits from the
  # database, and the incremental route is opened only around legalization:
  # with the edits inside it, timing stopped with EST-0104.
  detailed_placement
  mti_hclk_leaf_buffer $block
  mti_clock_leaf_move $block
  mti_clock_sink_reattach $block
  ::mti_global_route -start_incremental -allow_congestion
  detailed_placement
  ::mti_global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_clock_leaves.rpt
  estimate_parasitics -global_routing

  # Balance every group to the lowest arrival that every group can reach by
  # taking its delay buffers out, or to the spine registers' median if that
  # is lower, adding delay buffers ahead of early groups. The tree's
  # balancing set its target on placement parasitics (507.5 ps at SS on
  # top-22), and at the first global route every group came about 100 ps
  # later (604.5 ps mean over the gated registers).
  set step 25.0
  set groups [mti_clock_groups $block]
  set median [mti_spine_target global_route_clock 0.5]
  set floor 0.0
  foreach group $groups {
    lassign $group inst pin_name sinks latency
    set reach [expr {[mti_mean_arrival $sinks $latency] - $step * [mti_delay_count $inst $pin_name]}]
    set floor [expr {max($floor, $reach)}]
  }
  set target [expr {min($floor, $median)}]
  puts [format "global_route_clock: %d groups reach %.1f ps at the earliest, median %.1f ps, target %.1f ps" \
    [llength $groups] $floor $median $target]
  set ::mti_clock_target $target
  mti_clock_balance_rounds $groups $target global_route_clock congestion_clock_balance
  mti_clock_report global_route_balanced
  mti_clock_cells_hold FIRM

  # Read the constraints again, so that the port delays count from the
  # balanced clock's mean arrival before the flow's repair. The stage's
  # constraints kept the arrivals of the tree (gated mean 508.9 ps), about
  # 125 ps before the balanced clock's, and the repair of top-22's first
  # attempt ended at -108.8 ps and -73,846 ps of TNS against them. The flow
  # has unset SDC_FILE, beside which the constraints find their shared part.
  set ::clock_tree_built 1
  set ::env(SDC_FILE) $::env(MTI_FLOW_SDC)
  read_sdc $::env(MTI_FLOW_SDC)
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
}

# Balance the groups toward a target in up to four rounds, each routed
# incrementally, until a round changes nothing
proc mti_clock_balance_rounds {groups target label report} {
  set step 25.0
  for {set round 1} {$round <= 4} {incr round} {
    lassign [mti_balance_round $groups $target $step 1] added removed
    ::mti_global_route -start_incremental -allow_congestion
    detailed_placement
    ::mti_global_route -end_incremental -allow_congestion \
      -congestion_report_file $::env(REPORTS_DIR)/$report.rpt
    estimate_parasitics -global_routing
    puts [format "%s: round %d, %d delay buffers added and %d taken out toward %.1f ps" \
      $label $round $added $removed $target]
    if {!$added && !$removed} {
      break
    }
  }
}

# Balance the clock once more after the stage's repairs, toward the target
# of the first balancing. The repairs' legalization moves clock buffers and
# registers, and the incremental routes that follow route their clock nets
# again: on one tree the flat skew at SS went from 67.0 ps after the first
# balancing to 142.4 ps after the repairs, with the SRAMs up to 40 ps early
# and a gated group 36 ps late. Each round plans every group's change
# first, then adds buffers, then takes buffers out: an insert_buffer after
# a buffer had been taken out in the same round stopped the stage with
# EST-0104 (inconsistent parasitics state). A failed round writes the
# database for the diagnosis and stops the stage.
proc mti_global_route_rebalance {} {
  set block [ord::get_db_block]
  set step 25.0
  set target $::mti_clock_target
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
  mti_clock_report global_route_repaired
  set groups [mti_clock_groups $block]
  mti_clock_late_groups $groups global_route_repaired
  for {set round 1} {$round <= 4} {incr round} {
    set plan {}
    foreach group $groups {
      lassign $group inst pin_name sinks latency
      set buffers [expr {round(($target - [mti_mean_arrival $sinks $latency]) / $step)}]
      if {$buffers < 0} {
        set buffers [expr {-min(-$buffers, [mti_delay_count $inst $pin_name])}]
      }
      if {$buffers != 0} {
        lappend plan [list $inst $pin_name $buffers]
      }
    }
    if {![llength $plan]} {
      break
    }
    set added 0
    set removed 0
    if {[catch {
      foreach change $plan {
        lassign $change inst pin_name buffers
        for {set index 0} {$index < $buffers} {incr index} {
          mti_buffer_clock_pin $inst $pin_name clock_delay
          incr added
        }
      }
      foreach change $plan {
        lassign $change inst pin_name buffers
        for {set index 0} {$index < -$buffers} {incr index} {
          mti_remove_clock_buffer [mti_driver_of [[$inst findITerm $pin_name] getNet]]
          incr removed
        }
      }
    } message]} {
      write_db $::env(RESULTS_DIR)/5_1_grt-rebalance-failed.odb
      error "global_route_rebalance: round $round stopped: $message"
    }
    ::mti_global_route -start_incremental -allow_congestion
    detailed_placement
    ::mti_global_route -end_incremental -allow_congestion \
      -congestion_report_file $::env(REPORTS_DIR)/congestion_clock_rebalance.rpt
    estimate_parasitics -global_routing
    puts [format "global_route_rebalance: round %d, %d delay buffers added and %d taken out toward %.1f ps" \
      $round $added $removed $target]
  }
  mti_clock_late_groups $groups global_route_rebalanced

  # Hold the buffers that the rounds added with the rest
  mti_clock_cells_hold PLACED
  mti_clock_cells_hold FIRM
}

# Print the five groups whose latest pin arrives last at SS, with the
# distance from that pin to its clock driver
proc mti_clock_late_groups {groups label} {
  set rows {}
  foreach group $groups {
    lassign $group inst pin_name sinks latency
    set latest ""
    set high -1e9
    set sum 0.0
    foreach pin $sinks {
      set arrival [mti_mean_arrival [list $pin] $latency]
      set sum [expr {$sum + $arrival}]
      if {$arrival > $high} {
        set high $arrival
        set latest $pin
      }
    }
    lappend rows [list $high [expr {$sum / [llength $sinks]}] [$inst getName] [llength $sinks] $latest]
  }
  foreach row [lrange [lsort -real -decreasing -index 0 $rows] 0 4] {
    lassign $row high mean name count pin
    set db_pin [sta::sta_to_db_pin $pin]
    set driver [mti_driver_of [$db_pin getNet]]
    lassign [$db_pin getAvgXY] found x y
    foreach driver_pin [$driver getITerms] {
      if {[$driver_pin isOutputSignal]} {
        lassign [$driver_pin getAvgXY] found driver_x driver_y
      }
    }
    puts [format "%s: group %s, %d pins, mean %.1f ps, latest %.1f ps at %s, %.1f um from %s" $label $name \
      $count $mean $high [get_full_name $pin] \
      [ord::dbu_to_microns [expr {abs($x - $driver_x) + abs($y - $driver_y)}]] [$driver getName]]
  }
}

# Hold the clock's buffers, gates and dummy loads in place (FIRM) through
# the repairs of the stage, whose legalization otherwise moves them, so that
# the incremental routes after the repairs leave their nets alone; PLACED
# gives them back. After the first balancing at 67.0 ps of skew at SS, the
# flow's repairs left one gated group 36 ps later and the SRAMs up to 27 ps
# earlier (142.4 ps), with the cells free to move. Cells that the last
# balancing adds are placed by legalization and then held with the rest.
proc mti_clock_cells_hold {status} {
  set block [ord::get_db_block]
  if {$status eq "FIRM"} {
    set ::mti_clock_held {}
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|CKINV|INV|ICG)} $master] || [$inst getPlacementStatus] ne "PLACED"} {
        continue
      }
      set clock 0
      foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && ([$pin isOutputSignal] || [string match ICG* $master]
            || [string match clkload* [$inst getName]])} {
          set clock 1
        }
      }
      if {$clock} {
        $inst setPlacementStatus FIRM
        lappend ::mti_clock_held $inst
      }
    }
  } else {
    foreach inst $::mti_clock_held {
      $inst setPlacementStatus $status
    }
  }
  puts "global_route_clock: [llength $::mti_clock_held] clock cells $status"
}

# Clock each free register whose leaf buffer stands more than 30 um away
# from a free leaf buffer that stands within half that distance. The tree
# builder put one result-collector register on a leaf of the next row's
# tree 57.3 um away, and it came 58 ps after the rest of its group at the
# first global route, while another tree's leaf stood 4.2 um from it. The
# new leaf belongs to a free tree too, so the register stays ungated, and
# the balancing that follows sets the groups' means.
proc mti_clock_sink_reattach {block} {
  set leaves {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]] || [string match *hclk* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [mti_row_root_above $net] eq ""} {
      continue
    }
    # A leaf drives registers, and maybe the tree builder's dummy loads,
    # inverters whose output is left open
    set leaf 1
    foreach pin [$net getITerms] {
      set load [$pin getInst]
      if {$load eq $inst} {
        continue
      }
      set master [$load getMaster]
      if {[$master isBlock] || [string match ICG* [$master getName]]} {
        set leaf 0
        break
      }
      if {[regexp {^(BUF|CKINV|INV)} [$master getName]]} {
        set output [$load findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          set leaf 0
          break
        }
      }
    }
    if {$leaf} {
      lassign [[$inst findITerm Y] getAvgXY] found x y
      lappend leaves [list $inst $net $x $y]
    }
  }
  set moved 0
  foreach entry $leaves {
    lassign $entry inst net x y
    foreach pin [$net getITerms] {
      if {[$pin getInst] eq $inst || ![$pin isInputSignal] || [[$pin getMTerm] getSigType] ne "CLOCK"} {
        continue
      }
      lassign [$pin getAvgXY] found pin_x pin_y
      set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
      if {$distance <= [ord::microns_to_dbu 30.0]} {
        continue
      }
      set best ""
      set best_distance [expr {$distance / 2}]
      foreach other $leaves {
        lassign $other other_inst other_net other_x other_y
        set gap [expr {abs($pin_x - $other_x) + abs($pin_y - $other_y)}]
        if {$other_net ne $net && $gap < $best_distance} {
          set best $other
          set best_distance $gap
        }
      }
      if {$best eq ""} {
        puts [format "global_route_clock: %s stands %.1f um from its leaf, and no free leaf is within half of it" \
          [[$pin getInst] getName] [ord::dbu_to_microns $distance]]
        continue
      }
      $pin disconnect
      $pin connect [lindex $best 1]
      incr moved
      puts [format "global_route_clock: %s moved from %s (%.1f um) to %s (%.1f um)" [[$pin getInst] getName] \
        [$inst getName] [ord::dbu_to_microns $distance] [[lindex $best 0] getName] \
        [ord::dbu_to_microns $best_distance]]
    }
  }
  puts "global_route_clock: $moved free registers moved to a nearer leaf"
}

# Return the number of delay buffers in a chain ahead of a group's pin
proc mti_delay_count {inst pin_name} {
  set count 0
  set driver [mti_driver_of [[$inst findITerm $pin_name] getNet]]
  while {$driver ne "" && [string match clock_delay* [$driver getName]]} {
    incr count
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal]} {
        set net [$pin getNet]
      }
    }
    set driver [mti_driver_of $net]
  }
  return $count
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
    puts [format "global_route_clock: %s's %d registers get a buffer %.1f um away, amid them" [$inst getName] \
      [llength $sinks] [ord::dbu_to_microns $distance]]
  }
  puts "global_route_clock: $added hclk leaf buffers added"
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
    puts [format "global_route_clock: %s moved %.1f um, to the middle of its %d registers" $name \
      [ord::dbu_to_microns $distance] $count]
  }
  puts "global_route_clock: $moved clk leaf buffers moved"
}
