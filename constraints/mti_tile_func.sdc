# Tile constraints, mission mode

# Create the clock
create_clock -name clk -period 889 [get_ports clk]

# Hold test_mode and scan_en low in mission mode
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Add the shared constraints
source [file join [file dirname [info script]] mti_tile_common.sdc]
