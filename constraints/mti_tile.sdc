# Tile constraints for the implementation flow

# Create the clock
create_clock -name clk -period 889 [get_ports clk]

# Add the shared constraints. Leave test_mode and scan_en free, so that
# repair sees the shift paths too.
source [file join [file dirname $::env(SDC_FILE)] mti_tile_common.sdc]
