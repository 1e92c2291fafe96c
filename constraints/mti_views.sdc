# Top constraints for the timing views

# Create the core and fabric clocks
create_clock -name clk -period 889 [get_ports clk]
create_clock -name hclk -period 2000 [get_ports hclk]

# Hold test_mode low as in mission mode
set_case_analysis 0 [get_ports test_mode]

# Derate for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAMs by 10%, because their Liberty is typical only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
