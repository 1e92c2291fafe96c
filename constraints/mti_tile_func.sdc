# Tile constraints, mission mode

# Core clock
create_clock -name clk -period 889 [get_ports clk]

# Mission mode holds test_mode and scan_en low
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] mti_tile_common.sdc]
