# Top constraints, mission mode

# Create the core and fabric clocks
create_clock -name clk -period 889 [get_ports clk]
create_clock -name hclk -period 2000 [get_ports hclk]

# Hold test_mode and scan_en low in mission mode
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Add the shared constraints
source [file join [file dirname [info script]] mti_common.sdc]

# Bound rst_n, which is asynchronous at the pin, to the first stage of its
# synchronizer, and drop its hold check
set_max_delay 889 -ignore_clock_latency -from [get_ports rst_n] -to [get_pins {*reset_sync_stage1_q*/D}]
set_false_path -hold -from [get_ports rst_n]
