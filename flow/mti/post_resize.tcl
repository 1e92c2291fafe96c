# Placement repair of mti

# Repair setup before legalization, as in the tile. Without it the top's
# slack fell from -14.6 ps at global placement to -57.7 ps after
# repair_design had buffered the long nets of the spine (top-7).
estimate_parasitics -placement

# Split nets longer than 120 um. On top-11's global route, a BUFx3 that the
# flow's repair had left on a broadcast to four tiles' op_data[28] (320 um
# of span, 600 um routed round the spine's crowding) took 790 ps of wire
# delay, the worst setup path at -348.7 ps.
repair_design -max_wire_length 120 -verbose
estimate_parasitics -placement
repair_timing_helper -setup

# Hold SLVT well under its cap, leaving room for later repair
source $::env(MTI_FLOW_COMMON)/vt_plan.tcl
set swapped [vt::limit 25.0 50.0]
if {$swapped} {
  puts "vt: $swapped SLVT cells swapped for LVT"
}
puts [vt::report placement]

# Bring the repair's cells over the tile columns back to the spine before legalization
source $::env(MTI_FLOW_DIR)/strays.tcl
mti_pull_strays
