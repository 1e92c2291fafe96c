# Tile constraints, scan capture

# Tester clock
create_clock -name clk -period 10000 [get_ports clk]

# Capture holds test_mode high and scan_en low
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] mti_tile_common.sdc]
