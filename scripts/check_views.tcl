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
proc derate {} {
    set_timing_derate -early 0.95 -cell_delay
    set_timing_derate -late 1.05 -cell_delay
    set_timing_derate -early 0.95 -net_delay
    set_timing_derate -late 1.05 -net_delay
    set srams [get_lib_cells -quiet {*/fakeram_256x64 */fakeram7_64x256}]
    if {[llength $srams]} {
        set_timing_derate -early 0.90 -cell_delay $srams
        set_timing_derate -late 1.10 -cell_delay $srams
    }
}
derate

# Write the model
write_timing_model -library_name reference $::env(VIEWS_OUT)
puts "written $::env(VIEWS_OUT)"

# Port timing of the block itself

if {![info exists ::env(VIEWS_PORTS_OUT)]} { return }
if {$::env(VIEWS_DERATE) eq "none"} {
    unset_timing_derate
    puts "ports: derates removed"
}

# Read the output loads to time at, one line a port with the view's load index
set loads [dict create]
set handle [open $::env(VIEWS_LOADS)]
while {[gets $handle line] >= 0} {
    set fields [split $line "\t"]
    dict set loads [lindex $fields 0] [split [lindex $fields 1] ,]
}
close $handle
set points [tcl::mathfunc::max 1 {*}[lmap {port index} $loads { llength $index }]]

# Keep each clock's paths apart, so that a port is timed against one clock at a time
set clock_names [lmap {name period} $::env(VIEWS_CLOCKS) { set name }]
if {[llength $clock_names] > 1} {
    set_clock_groups -asynchronous {*}[concat {*}[lmap name $clock_names { list -group $name }]]
}
set clock_ports [get_ports $clock_names]
# Leave out the clocks, the ports held by case analysis and the ports whose
# net reaches no pin, which time as a slack of the whole period
proc wired {port} {
    set net [get_nets -quiet [get_name $port]]
    expr {[llength $net] && [llength [get_pins -quiet -of_objects $net]]}
}
set data_inputs [lmap port [all_inputs] {
    set name [get_name $port]
    if {[lsearch -exact $clock_names $name] >= 0 || [dict exists $::env(VIEWS_CASE) $name] || ![wired $port]} continue
    set port
}]
set outputs [lmap port [all_outputs] { if {![wired $port]} continue; set port }]
puts "ports: [llength $data_inputs] data inputs and [llength $outputs] outputs with a net"
set out [open $::env(VIEWS_PORTS_OUT) w]

# A slack of no path reads as infinite
proc finite {value} { expr {abs($value) < 1e20} }
proc load_index {loads port} {
    if {[dict exists $loads $port]} { return [dict get $loads $port] }
    return {}
}

# Time every input and output against each clock in turn, once for each load
# point of the outputs. Read the parasitics again after each set_load, since
# a load set after the SPEF is timed with the old reduction.
foreach {clock period} $::env(VIEWS_CLOCKS) {
    set started [clock seconds]
    set_input_delay 0 -clock $clock $data_inputs
    set_output_delay 0 -clock $clock $outputs
    for {set point 0} {$point < $points} {incr point} {
        set loaded 0
        foreach port $outputs {
            set index [load_index $loads [get_name $port]]
            set load [expr {[llength $index] ? [lindex $index [expr {min($point, [llength $index] - 1)}]] : 0}]
            set_load $load $port
            incr loaded [expr {[llength $index] > 0}]
        }
        read_spef $::env(VIEWS_SPEF)
        foreach port $outputs {
            set index [load_index $loads [get_name $port]]
            if {$point > 0 && $point >= [llength $index]} continue
            set load [expr {[llength $index] ? [lindex $index $point] : 0}]
            foreach edge {rise fall} {
                set slack [get_property $port slack_max_$edge]
                if {[finite $slack]} {
                    puts $out [join [list [get_name $port] $clock clock_to_output $edge $load [expr {$period - $slack}]] "\t"]
                    puts $out [join [list [get_name $port] $clock output_slew $edge $load [get_property $port slew_max_$edge]] "\t"]
                }
            }
        }
        if {$point == 0} {
            foreach port $data_inputs {
                foreach edge {rise fall} {
                    set setup [get_property $port slack_max_$edge]
                    set hold [get_property $port slack_min_$edge]
                    if {[finite $setup]} { puts $out [join [list [get_name $port] $clock setup $edge 0 [expr {$period - $setup}]] "\t"] }
                    if {[finite $hold]} { puts $out [join [list [get_name $port] $clock hold $edge 0 [expr {-$hold}]] "\t"] }
                }
            }
        }
    }
    unset_input_delay -clock $clock $data_inputs
    unset_output_delay -clock $clock $outputs
    puts "ports: timed against $clock at $points load points in [expr {[clock seconds] - $started}] s"
}
close $out
puts "written $::env(VIEWS_PORTS_OUT)"
