# Power grid of mti

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell rails and straps, with the M9 straps as the macro's supply pins.
# The M9 straps reach the die edge so that stacked instances join by abutment.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0 -extend_to_boundary

# Connect the layers, with a wider cut pitch on V6 and V8, where pdngen's
# default arrays break the via spacing rules of ASAP7
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Land the M7 straps on the tiles' M6 supply pins
define_pdn_grid -name tile -macro -cells mti_tile -voltage_domains CORE
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch 0.078

# Drop the M5 straps onto the SRAMs' M4 supply pins
define_pdn_grid -name sram -macro -cells {fakeram_256x64 fakeram7_64x256} -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M5}

# Give M8 and M9 the extraction rules' resistance, which the platform's LEF leaves
# at zero, so that the drop analysis can run (PSM-0021). The database keeps it.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
