# Macro views of mti for one corner

# Load the routed macro with this corner's Liberty alone, since a session
# with several corners gives every view the slow clock-to-output
if {[llength $::env(CORNERS)] != 1} {
  error "views: CORNERS is '$::env(CORNERS)'; write one corner to a session"
}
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

set corner $::env(CORNERS)
set generator $::env(MTI_FLOW_DIR)/timing_view.py
set model $::env(RESULTS_DIR)/6_views_${corner}_model.lib
set loads_file $::env(RESULTS_DIR)/6_views_${corner}_loads.tsv
set ports_file $::env(RESULTS_DIR)/6_views_${corner}_ports.tsv
file mkdir $::env(MTI_VIEWS)

# Write the timing model. It leaves out the SDC's derates and the wire
# from each output buffer to its pin, so only its arcs, clock tree paths
# and pin capacitances reach the view.
write_timing_model -library_name mti_$corner $model
puts [exec python3 $generator loads $model $loads_file]

# Read the load index of each output's table
set loads [dict create]
set handle [open $loads_file]
while {[gets $handle line] >= 0} {
  lassign [split $line "\t"] port index
  dict set loads $port [split $index ,]
}
close $handle
set points [tcl::mathfunc::max {*}[lmap {port index} $loads { llength $index }]]

# Time each port against one clock at a time, derated as the SDC says
set clock_names [lmap clock [all_clocks] { get_name $clock }]
set_clock_groups -asynchronous {*}[concat {*}[lmap name $clock_names { list -group [get_clocks $name] }]]
set data_inputs [lmap port [all_inputs] { if {[get_name $port] in $clock_names} continue; set port }]
set outputs [get_ports [dict keys $loads]]
proc finite {value} { expr {abs($value) < 1e20} }

# Time the outputs at each point of their load index, reading the
# parasitics again after set_load, because a load set after the SPEF is
# timed with the old reduction
set out [open $ports_file w]
for {set point 0} {$point < $points} {incr point} {
  foreach port $outputs {
    set index [dict get $loads [get_name $port]]
    set_load [lindex $index [expr {min($point, [llength $index] - 1)}]] $port
  }
  read_spef $::env(RESULTS_DIR)/6_final.spef
  foreach clock $clock_names {
    set period [get_property [get_clocks $clock] period]
    set_output_delay 0 -clock $clock $outputs
    foreach port $outputs {
      set index [dict get $loads [get_name $port]]
      if {$point >= [llength $index]} continue
      foreach edge {rise fall} {
        set slack [get_property $port slack_max_$edge]
        if {![finite $slack]} continue
        puts $out [join [list [get_name $port] $clock clock_to_output $edge [lindex $index $point] [expr {$period - $slack}]] "\t"]
        puts $out [join [list [get_name $port] $clock output_slew $edge [lindex $index $point] [get_property $port slew_max_$edge]] "\t"]
      }
    }
    unset_output_delay -clock $clock $outputs

    # Time the inputs once, since no output load reaches them
    if {$point > 0} continue
    set_input_delay 0 -clock $clock $data_inputs
    foreach port $data_inputs {
      foreach edge {rise fall} {
        set setup [get_property $port slack_max_$edge]
        set hold [get_property $port slack_min_$edge]
        if {[finite $setup]} { puts $out [join [list [get_name $port] $clock setup $edge 0 [expr {$period - $setup}]] "\t"] }
        if {[finite $hold]} { puts $out [join [list [get_name $port] $clock hold $edge 0 [expr {-$hold}]] "\t"] }
      }
    }
    unset_input_delay -clock $clock $data_inputs
  }
  puts "views: ports timed at load point [expr {$point + 1}] of $points"
}
close $out

# Write the timing view from the model and the port timing
puts [exec python3 $generator write $model $ports_file $::env(MTI_VIEWS)/mti_$corner.lib]
puts "views: $::env(MTI_VIEWS)/mti_$corner.lib"

# Write the abstract once, leaving open the keep-out that the floorplan
# obstructs on M1 to M4
if {$corner eq "slow"} {
  set keepout {}
  foreach obstruction [[ord::get_db_block] getObstructions] {
    set box [$obstruction getBBox]
    lappend keepout [list [[$box getTechLayer] getName] \
      {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }]]
  }
  set corners [lsort -unique [lmap entry $keepout { lrange $entry 1 end }]]
  if {[lsort [lmap entry $keepout { lindex $entry 0 }]] ne {M1 M2 M3 M4} || [llength $corners] != 1} {
    error "views: the database's obstructions are not one keep-out on M1 to M4: $keepout"
  }
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/6_views_abstract.lef
  puts [exec python3 $::env(MTI_FLOW_DIR)/abstract_lef.py $::env(RESULTS_DIR)/6_views_abstract.lef \
    $::env(MTI_VIEWS)/mti.lef --keepout {*}[lindex $corners 0]]
  puts "views: $::env(MTI_VIEWS)/mti.lef"
}
