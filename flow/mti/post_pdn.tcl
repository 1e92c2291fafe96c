# After the power grid of mti

# Check that every row, tile and SRAM reaches the grid
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

# Place the pins clear of the straps
source $::env(MTI_FLOW_DIR)/pins.tcl
