# Flat timing of one corner

set started [clock seconds]
proc progress {text} { puts "\[[expr {[clock seconds] - $::started}] s\] $text" }

# Read the cells and SRAMs of this corner
source [file join [file dirname [info script]] kit_liberty.tcl]
read_kit_liberty $::env(FLAT_CORNER)

# Link the top over the tile's netlist
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design mti
progress linked
set tiles [get_cells -filter "ref_name == mti_tile" *]
puts "tiles [llength $tiles]"

# Read the parasitics, the tile's once for each copy
if {$::env(FLAT_TOP_SPEF) ne ""} {
    read_spef $::env(FLAT_TOP_SPEF)
    progress "parasitics of the top from $::env(FLAT_TOP_SPEF)"
}
foreach tile $tiles {
    read_spef -path [get_full_name $tile] $::env(FLAT_TILE_SPEF)
    progress "parasitics of [get_full_name $tile] from $::env(FLAT_TILE_SPEF)"
}

# Read the mission constraints on the built tree
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# Count drivers without parasitics
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
regexp {Found (\d+) unannotated} $annotation -> unannotated
puts "unannotated [expr {[info exists unannotated] ? $unannotated : 0}]"

# Report the worst setup and hold slack, and their paths
progress "timed"
puts "setup_slack [format %.2f [worst_slack -max]]"
puts "hold_slack [format %.2f [worst_slack -min]]"
sta::redirect_file_begin $::env(FLAT_OUT)/paths.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 2
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 2
sta::redirect_file_end

progress "paths reported"

# Gather the clock pins of every register and SRAM, gates aside
set sinks {}
foreach pin [all_registers -clock_pins] {
    if {![string match ICG* [[[$pin instance] cell] name]]} { lappend sinks $pin }
}
foreach sram [get_cells -filter "ref_name =~ fakeram*" *] {
    lappend sinks [get_pins -of_objects $sram -filter "lib_pin_name == clk"]
}

# Take the latest arrival of the clock's rising edge at each sink
proc latest_arrival {pin clock} {
    set latest ""
    foreach vertex [$pin vertices] {
        foreach edge {rise fall} {
            set paths [$vertex path_iterator $edge max]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> name] || $name ne $clock} continue
                set time [$path arrival]
                if {$latest eq "" || $time > $latest} { set latest $time }
            }
            $paths finish
        }
    }
    return $latest
}
set clock $::env(FLAT_CLOCK)
set arrivals {}
set unclocked 0
foreach pin [join $sinks] {
    set arrival [latest_arrival $pin $clock]
    if {$arrival eq ""} {
        incr unclocked
        continue
    }
    lappend arrivals [list [expr {$arrival * 1e12}] [get_full_name $pin]]
}
progress "arrivals taken"
set arrivals [lsort -real -index 0 $arrivals]
puts "sinks [llength $arrivals] clocked by $clock, $unclocked by another clock or none"
if {[llength $arrivals]} {
    puts "earliest [format %.2f [lindex $arrivals 0 0]] [lindex $arrivals 0 1]"
    puts "latest [format %.2f [lindex $arrivals end 0]] [lindex $arrivals end 1]"
}
