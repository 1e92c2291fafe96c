# Netlist of the pair

set platform $::env(FLOW_HOME)/platforms/asap7

# Declare the clock gate and the SRAMs that the RTL of mti names
yosys read_liberty -lib $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
yosys read_liberty -lib $platform/lib/NLDM/fakeram_256x64.lib
yosys read_liberty -lib $platform/lib/NLDM/fakeram7_64x256.lib

# Elaborate the pair with mti as a black box
yosys read_slang --blackboxed-module mti {*}$::env(MTI_PAIR_FILES) --top mti_pair
yosys hierarchy -check -top mti_pair

# Drop the genvar of the tile loop in mti, which the frontend hands on to
# the black box's instances as a parameter that mti does not have
yosys setparam -unset index t:mti

yosys write_verilog -noattr -noexpr $::env(MTI_PAIR_NETLIST)
