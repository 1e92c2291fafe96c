# After the clock tree of mti

set block [ord::get_db_block]
source $::env(MTI_FLOW_DIR)/clock_report.tcl

# Take the spine registers' 90th percentile arrival at the slow corner as
# the target. Balanced to their mean of 475.6 ps, the latest gated
# registers stayed at 525.6 ps, and skew was 84.9 ps on placement
# parasitics (a trial on top-19's placement).
source $::env(MTI_FLOW_DIR)/clock_balance.tcl
set target [mti_spine_target post_cts 0.9]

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
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_SL -load_pins $loads -location $location \
    -buffer_name sram_clock_branch -net_name sram_clock_branch_net
  [[lindex $pins 0] getNet] setSigType CLOCK
  foreach pin $pins {
    mti_buffer_clock_pin [$pin getInst] clk sram_clock_buffer
  }
  estimate_parasitics -placement
  puts [format "post_cts: row %s, %d SRAM clock pins on %s at %.1f ps" $band [llength $pins] [$tap getName] [mti_net_arrival $tap]]
}

set groups [mti_clock_groups $block]

# Delay every group that arrives more than half a buffer ahead of its
# target, by as many buffers as the gap holds. The tree builder balanced the
# tiles and the clock gates against each other by estimate, which left the
# tiles about 50 ps early and the gated registers 80 ps apart.
set step 25.0
for {set round 1} {$round <= 6} {incr round} {
  lassign [mti_balance_round $groups $target $step 0] delayed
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
