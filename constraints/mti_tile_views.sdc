# Tile constraints for the timing views

# Create the clock
create_clock -name clk -period 889 [get_ports clk]

# Hold test_mode low as in mission mode, as the top's views do. Left free, the
# reset bypass puts rst_n straight onto every register's reset, and rst_n's
# setup in the view becomes that tree's (393.4 ps at SS) instead of the pin
# register's. The tile's own capture-mode sign-off times the bypass.
set_case_analysis 0 [get_ports test_mode]

# Derate for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
