# Tile constraints, scan capture

# Create the clock
create_clock -name clk -period 10000 [get_ports clk]

# Hold test_mode high and scan_en low for capture
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Add the shared constraints
source [file join [file dirname [info script]] mti_tile_common.sdc]
