# Before global routing of mti

# Repair at global route with the margins of the back end
set ::env(SETUP_SLACK_MARGIN) $::env(MTI_SETUP_MARGIN)
set ::env(HOLD_SLACK_MARGIN) $::env(MTI_HOLD_MARGIN)

# Skip the flow's metrics report, which took four minutes after the tree.
# post_global_route.tcl reports slack and the clock instead.
set ::env(SKIP_REPORT_METRICS) 1
