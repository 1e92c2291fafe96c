# Macro views of mti for one corner

# Load the routed macro with this corner's Liberty alone, since a session
# with several corners gives every view the slow clock-to-output
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# Read constraints without a driving cell on clk, which would be counted into every arc
read_sdc $::env(MTI_ROOT)/constraints/mti_views.sdc
set_propagated_clock [all_clocks]

# Read the final report's parasitics, since extract_parasitics alone fills
# only the database and leaves the timer without wires
read_spef $::env(RESULTS_DIR)/6_final.spef
report_parasitic_annotation

# Write the timing view, and the abstract once
set corner $::env(CORNERS)
file mkdir $::env(MTI_VIEWS)
write_timing_model -library_name mti_$corner $::env(MTI_VIEWS)/mti_$corner.lib
puts "views: $::env(MTI_VIEWS)/mti_$corner.lib"
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(MTI_VIEWS)/mti.lef
  puts "views: $::env(MTI_VIEWS)/mti.lef"
}
