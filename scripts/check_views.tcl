# Reference timing model

# Read the cells, the SRAMs and any hardened block's views
source [file join [file dirname [info script]] kit_liberty.tcl]
read_kit_liberty $::env(VIEWS_CORNER)
foreach library $::env(VIEWS_LIBERTY) { read_liberty $library }

# Link the routed netlist and read its parasitics
read_verilog $::env(VIEWS_NETLIST)
link_design $::env(VIEWS_DESIGN)
read_spef $::env(VIEWS_SPEF)
report_parasitic_annotation

# Clock each clock port that the view names, through its built tree
foreach {name period} $::env(VIEWS_CLOCKS) { create_clock -name $name -period $period [get_ports $name] }
set_propagated_clock [all_clocks]

# Hold the mode ports that the level's views assume
foreach {port value} $::env(VIEWS_CASE) { set_case_analysis $value [get_ports $port] }

# Derate for on-chip variation, and the SRAMs by 10% because their Liberty is typical only
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set srams [get_lib_cells -quiet {*/fakeram_256x64 */fakeram7_64x256}]
if {[llength $srams]} {
    set_timing_derate -early 0.90 -cell_delay $srams
    set_timing_derate -late 1.10 -cell_delay $srams
}

# Write the model
write_timing_model -library_name reference $::env(VIEWS_OUT)
puts "written $::env(VIEWS_OUT)"
