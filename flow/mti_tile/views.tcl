# Tile views for one corner

# Load the routed tile with this corner's Liberty alone, since a session with
# several corners gives every view the slow clock-to-output
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# Read constraints without a driving cell on clk, which would be counted into every arc
read_sdc $::env(MTI_CONSTRAINTS)/mti_tile_views.sdc
set_propagated_clock [all_clocks]

# Read the final report's parasitics. extract_parasitics alone fills only the
# database, so the timer saw no wires and every arc came out short.
read_spef $::env(RESULTS_DIR)/6_final.spef
report_parasitic_annotation

# Write the timing view, and the abstract once
set corner $::env(CORNERS)
file mkdir $::env(MTI_VIEWS)
write_timing_model -library_name mti_tile_$corner $::env(MTI_VIEWS)/mti_tile_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(MTI_VIEWS)/mti_tile.lef
    file copy -force $::env(MTI_VIEWS)/mti_tile_slow.lib $::env(MTI_VIEWS)/mti_tile.lib
}
