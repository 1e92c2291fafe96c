# Before the final report of mti

# Give M8 and M9 the extraction rules' resistance, which the platform's LEF
# leaves at zero and which the drop analysis needs (PSM-0021)
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
