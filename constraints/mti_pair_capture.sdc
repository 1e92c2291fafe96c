# Pair constraints, scan capture

# Create the tester clocks on both instances' clock ports. The tester
# raises hclk 5 ns after clk in every cycle, as for a single macro
create_clock -name clk -period 10000 [get_ports {clk[0] clk[1]}]
create_clock -name hclk -period 10000 -waveform {5000 10000} [get_ports {hclk[0] hclk[1]}]

# Hold test_mode of both instances high and scan_en low for capture
set_case_analysis 1 [get_ports {test_mode[0] test_mode[1]}]
set_case_analysis 0 [get_ports {scan_en[0] scan_en[1]}]

# Add the shared constraints
source [file join [file dirname [info script]] mti_pair_common.sdc]

# Time rst_n as a tester input, since test mode bypasses its synchronizer
set_input_delay {*}$core -max 400 [get_ports {rst_n[*]}]
set_input_delay {*}$core -min 0 [get_ports {rst_n[*]}]
