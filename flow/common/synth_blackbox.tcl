# Black-box instances without parameters

# Clear the parameters that the front end writes on every instance of a black
# box (the hardened tile), because the netlist readers of OpenROAD and OpenSTA
# take no parameters on a cell. The RTL overrides none of them.
foreach module $::env(MTI_BLACKBOX_MODULES) {
    set dump [tee -q -s result.string dump t:$module]
    set names [lsort -unique [lmap {match name} [regexp -all -inline {parameter \\(\w+) } $dump] { set name }]]
    foreach name $names {
        setparam -unset $name t:$module
    }
    puts "synth_blackbox: cleared [llength $names] parameters on instances of $module"
}
