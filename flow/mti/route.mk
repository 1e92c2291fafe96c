# Global and detailed route of mti

# The platform's technology LEF has no antenna rules, so antenna repair has
# nothing to do.
export PRE_GLOBAL_ROUTE_TCL         = $(MTI_FLOW_DIR)/pre_global_route.tcl

# Give global routing 15 rounds, and hand what overflow is left to the
# detailed router. top-11 ended with none after 16 rounds. top-14 ended with
# a total overflow of 73 after 30 rounds and 122 after 15 (about 80 s a
# round), all at the west SRAMs' pin edges and over vertex bank 0 (x 119 to
# 136 um, y 139 to 217 um), at 28% usage overall: either is a local rest for
# the detailed router, and the fifteen rounds more took 20 minutes. Global
# route stops on any overflow (GRT-0116) unless allowed, and
# pre_global_route.tcl passes the flag to the flow's later incremental
# routes too. Bound the detailed router's rounds, so that a stuck route
# ends with its violations counted.
export GLOBAL_ROUTE_ARGS            = -congestion_iterations 15 -congestion_report_iter_step 5 -verbose \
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
