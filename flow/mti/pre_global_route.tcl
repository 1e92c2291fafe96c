# Before global routing of mti

# Repair at global route with the margins of the back end
set ::env(SETUP_SLACK_MARGIN) $::env(MTI_SETUP_MARGIN)
set ::env(HOLD_SLACK_MARGIN) $::env(MTI_HOLD_MARGIN)

# Route clock nets on M5 to M7, the layers that the tree's wire estimate
# takes (set_wire_rc -clock -layer M5). The platform's range, M4 to M7,
# stored with the floorplan, let the gated branches' routes run longer and
# lower than that estimate: their latest pin went from 566.8 ps at the tree
# to 674 to 728 ps at global route (top-18). The range is kept in the
# database, so the detailed route and the ECO stage's routes keep it too.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M5-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
puts "pre_global_route: clock nets on layers [$block getMinLayerForClock] to [$block getMaxLayerForClock]"

# Skip the flow's metrics report, which took four minutes after the tree.
# post_global_route.tcl reports slack and the clock instead.
set ::env(SKIP_REPORT_METRICS) 1

# The flow's incremental routes after the main one (power recovery) are
# called without -allow_congestion, and stop on the overflow that the main
# route hands to the detailed router (GRT-0116, top-14). Pass the flag to
# every call.
if {[info commands ::mti_global_route] eq ""} {
  rename ::global_route ::mti_global_route
  proc ::global_route {args} {
    if {"-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    uplevel 1 [list ::mti_global_route {*}$args]
  }
}

# Repair setup alone at global route. With hold repaired there too
# (top-14's route with the repair on), hold repair stood at -28.7 ps on
# vertex bank 4's write data for over 600 rounds while its buffers grew
# from 165 to 432, since that SRAM's clock comes late. The ECO stage
# repairs hold on the extracted wires instead.
if {[info commands ::mti_repair_timing] eq ""} {
  rename ::repair_timing ::mti_repair_timing
  proc ::repair_timing {args} {
    if {"-setup" ni $args && "-hold" ni $args && "-recover_power" ni $args} {
      lappend args -setup
    }
    uplevel 1 [list ::mti_repair_timing {*}$args]
  }
}
