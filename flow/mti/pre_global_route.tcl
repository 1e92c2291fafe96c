# Before global routing of mti

# Keep legalization after repair from dropping buffers into the channels
source $::env(MTI_FLOW_DIR)/strays.tcl
mti_guard_legalization

# Repair at global route with the margins of the back end
set ::env(SETUP_SLACK_MARGIN) $::env(MTI_SETUP_MARGIN)
set ::env(HOLD_SLACK_MARGIN) $::env(MTI_HOLD_MARGIN)

# Route clock nets on M4 to M7. With M5 to M7 alone, M6 was the clock's
# only horizontal layer, and the gated branches there took it from the
# signals that cross the SRAM columns, where M4 is blocked: M6 overflowed
# in 296 places (top-19, against 16 on top-18 with M4). The range is kept in
# the database, so the detailed route and the ECO stage's routes keep it too.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
puts "pre_global_route: clock nets on layers [$block getMinLayerForClock] to [$block getMaxLayerForClock]"

# Give the trunk and the halves of clk double spacing on M6 and M7, and six
# times the spacing on M4 and M5, so that the three nets run on M6 and M7
# above the spine's signals and their route does not depend on where
# placement leaves the spine's cells: with double spacing on M4 to M7 the
# trunk's net took M4 and M5 and, on one placement, detoured about 300 um
# through the congested spine (194 ps on its net at SS, against 25 ps with
# this rule on the same tree). At double width too, the detailed router left
# 33 Rect Only faults on M4 and M5 where the wide wires met vias. The taps
# get no rule: a global route that ends with overflow takes the rule off one
# net at a time and starts its rounds again, and with all 15 planned nets
# ruled it restarted after 30 rounds on one of them.
create_ndr -name clock_trunk -spacing {M4:M5 *6 M6:M7 *2}
set planned 0
foreach net [$block getNets] {
  if {[regexp {^clock_(trunk|lower|upper)_net$} [$net getName]]} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr planned
  }
}
if {$planned != 3} {
  error "pre_global_route: $planned nets of the clock trunk found, not 3"
}
puts "pre_global_route: $planned clock trunk nets under the rule clock_trunk"

# Clear the congestion reports of an earlier run, which post_global_route.tcl reads
source $::env(MTI_FLOW_DIR)/overflow_check.tcl
foreach name $::mti_congestion_reports {
  file delete $::env(REPORTS_DIR)/$name.rpt
}

# Skip the flow's metrics report, which took four minutes after the tree.
# post_global_route.tcl reports slack and the clock instead.
set ::env(SKIP_REPORT_METRICS) 1

# Let every route of the stage end with overflow, the flow's incremental
# routes after repair too, which it calls without the flag (GRT-0116 on
# top-14), so that the stage reports the clock and the slack on the global
# routes before post_global_route.tcl stops it on the overflow. After the
# stage's first full route, balance the clock on its parasitics
# (global_route_clock.tcl), before the flow's repair reads them.
source $::env(MTI_FLOW_DIR)/global_route_clock.tcl
set ::mti_clock_balanced 0
if {[info commands ::mti_global_route] eq ""} {
  rename ::global_route ::mti_global_route
  proc ::global_route {args} {
    if {"-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    uplevel 1 [list ::mti_global_route {*}$args]
    if {!$::mti_clock_balanced && "-start_incremental" ni $args && "-end_incremental" ni $args} {
      set ::mti_clock_balanced 1
      mti_global_route_clock
    }
  }
}

# Repair setup and hold at global route, with the kit's hold cells freed
# as after the tree. The global routes' parasitics came within 2.2 ps of the
# extracted wires' on the flat clock figures (top-21), and an ECO after the
# detailed route cannot add cells without routing the top again. Hold
# repair here once stood at -28.7 ps on vertex bank 4's write data for over
# 600 rounds (top-14), when that SRAM's clock came late; the SRAMs are now
# clocked 30 ps ahead of the registers.
if {[info commands ::mti_repair_timing] eq ""} {
  rename ::repair_timing ::mti_repair_timing
  proc ::repair_timing {args} {
    if {"-setup" ni $args && "-hold" ni $args && "-recover_power" ni $args} {
      unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
      lappend args -max_buffer_percent 40
    }
    uplevel 1 [list ::mti_repair_timing {*}$args]
  }
}
