# Tile constraints, scan shift

# Tester clock
create_clock -name clk -period 10000 [get_ports clk]

# Shift holds test_mode and scan_en high
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] mti_tile_common.sdc]
