# Global and detailed route of mti

# The platform's technology LEF has no antenna rules, so antenna repair has
# nothing to do.
export PRE_GLOBAL_ROUTE_TCL         = $(MTI_FLOW_DIR)/pre_global_route.tcl

# Give global routing 30 rounds to clear its overflow. Detailed routing
# starts only from a global route without overflow: post_global_route.tcl
# reports the clock and the slack on the global routes and then stops the
# flow on any overflow left in the main route or the repairs' routes. top-18
# and top-19 handed 213 and 482 overflows to the detailed router, which
# cleared them by detours. Bound the detailed router's rounds, so that a
# stuck route ends with its violations counted.
export GLOBAL_ROUTE_ARGS            = -congestion_iterations 30 -congestion_report_iter_step 10 -verbose \
                                      -allow_congestion
export DETAILED_ROUTE_END_ITERATION = 32

# Repair at global route: slew and setup on the global routes, which see
# the detours that placement parasitics miss. The ECO stage after
# the detailed route read -84.3 ps on the nets it had repaired by placement
# parasitics, and -343.0 ps once they were routed again (top-14). Its
# incremental route once stopped top-10 (GRT-0232), before
# pre_global_route.tcl passed -allow_congestion to every call; on top-14's
# tree it ran to its end. pre_global_route.tcl limits it to setup.
export SKIP_INCREMENTAL_REPAIR      = 0
export POST_GLOBAL_ROUTE_TCL        = $(MTI_FLOW_DIR)/post_global_route.tcl
export SKIP_ANTENNA_REPAIR          = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
