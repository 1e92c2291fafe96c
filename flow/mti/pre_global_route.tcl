# Before global routing of mti

# Repair at global route with the margins of the back end
set ::env(SETUP_SLACK_MARGIN) $::env(MTI_SETUP_MARGIN)
set ::env(HOLD_SLACK_MARGIN) $::env(MTI_HOLD_MARGIN)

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
