# Placement repair of mti

# Repair setup before legalization, as in the tile. Without it the top's
# slack fell from -14.6 ps at global placement to -57.7 ps after
# repair_design had buffered the long nets of the spine (top-7).
estimate_parasitics -placement
repair_timing_helper -setup

# Hold SLVT well under its cap, leaving room for later repair
source $::env(MTI_FLOW_COMMON)/vt_plan.tcl
set swapped [vt::limit 25.0 50.0]
if {$swapped} {
  puts "vt: $swapped SLVT cells swapped for LVT"
}
puts [vt::report placement]
