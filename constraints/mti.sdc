# Top constraints for the implementation flow

# Create the core and fabric clocks
create_clock -name clk -period 889 [get_ports clk]
create_clock -name hclk -period 2000 [get_ports hclk]

# Add the shared constraints. Leave test_mode and scan_en free, so that
# repair sees the shift paths too.
source [file join [file dirname $::env(SDC_FILE)] mti_common.sdc]

# Bound rst_n, which is asynchronous at the pin, and drop its hold check
set_max_delay 889 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
