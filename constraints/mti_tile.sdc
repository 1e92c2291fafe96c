# Tile constraints for the implementation flow

# Create the clock
create_clock -name clk -period 889 [get_ports clk]

# Hold test_mode low as in mission mode. It only selects the reset bypass and
# is static in every mode, and left free it would put the 500 ps port budget
# on the clock gate's enable, a path that no mode has.
set_case_analysis 0 [get_ports test_mode]

# Add the shared constraints. Leave scan_en free, so that repair sees the
# shift paths too.
source [file join [file dirname $::env(SDC_FILE)] mti_tile_common.sdc]
