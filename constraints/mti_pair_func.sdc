# Pair constraints, mission mode

# Create the core and fabric clocks on both instances' clock ports
create_clock -name clk -period 889 [get_ports {clk[0] clk[1]}]
create_clock -name hclk -period 2000 [get_ports {hclk[0] hclk[1]}]

# Hold test_mode and scan_en of both instances low in mission mode
set_case_analysis 0 [get_ports {test_mode[0] test_mode[1]}]
set_case_analysis 0 [get_ports {scan_en[0] scan_en[1]}]

# Add the shared constraints
source [file join [file dirname [info script]] mti_pair_common.sdc]

# Bound rst_n, which is asynchronous at the pin and synchronized inside each
# instance, and drop its hold check
set_max_delay 889 -ignore_clock_latency -from [get_ports {rst_n[*]}]
set_false_path -hold -from [get_ports {rst_n[*]}]
