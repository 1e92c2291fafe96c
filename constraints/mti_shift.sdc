# Top constraints, scan shift

# Create the tester clocks. The tester raises hclk 5 ns after clk in every
# cycle, so each path between the two clocks has 5 ns of setup and of hold,
# and both are timed
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 -waveform {5000 10000} [get_ports hclk]

# Hold test_mode and scan_en high while shifting
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Add the shared constraints
source [file join [file dirname [info script]] mti_common.sdc]

# Time rst_n as a tester input, since test mode bypasses its synchronizer
set_input_delay {*}$core -max 400 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
