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

# Bound the crossings from hclk to clk (dispatch_enable, the counter request
# and its held index and clear) to one clk period, and drop their hold checks,
# because in mission mode the two clocks are asynchronous
set_max_delay 889 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# Bound the crossings from clk to hclk (the acknowledge, its held snapshot and
# the core's ready flag) the same way
set_max_delay 889 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
