# Scan swap and stitch

namespace eval ::scan {
    variable scan_cell {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$}
}

# Return the net that a port drives into the block, past the buffer that buffer_ports put on it
proc ::scan::input_net {port_name} {
    set port [[ord::get_db_block] findBTerm $port_name]
    if {$port eq "NULL"} { error "scan: no port $port_name" }
    set net [$port getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[scan::is_buffer $buffer]} {
            foreach pin [$buffer getITerms] {
                if {[$pin isOutputSignal]} { return [$pin getNet] }
            }
        }
    }
    return $net
}

proc ::scan::is_buffer {inst} {
    set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
    if {![llength $cell]} { return 0 }
    return [get_property [lindex $cell 0] is_buffer]
}

# Return the pin that takes the value of an output port: the input of its port buffer, or the port itself
proc ::scan::output_load {port_name} {
    set port [[ord::get_db_block] findBTerm $port_name]
    if {$port eq "NULL"} { error "scan: no port $port_name" }
    set net [$port getNet]
    foreach pin [$net getITerms] {
        if {![$pin isOutputSignal]} continue
        set driver [$pin getInst]
        if {[scan::is_buffer $driver]} {
            foreach input [$driver getITerms] {
                if {[$input isInputSignal]} { return $input }
            }
        }
    }
    return $port
}

# Move a pin or port onto another net, and remove a tie cell that is left with no load
proc ::scan::reconnect {pin net} {
    set old [$pin getNet]
    if {$old ne "NULL"} { $pin disconnect }
    $pin connect $net
    if {$old eq "NULL"} return
    if {[llength [$old getBTerms]]} return
    set ties {}
    foreach other [$old getITerms] {
        set inst [$other getInst]
        if {![string match TIE* [[$inst getMaster] getName]]} return
        lappend ties $inst
    }
    foreach inst $ties { odb::dbInst_destroy $inst }
    odb::dbNet_destroy $old
}

# Swap every plain flop for its scan twin, with the test enable on the given port's net
proc ::scan::swap {enable_port} {
    variable scan_cell
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable [$block findBTerm $enable_port]
    if {$enable eq "NULL"} { error "scan: no port $enable_port" }
    set enable_net [$enable getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$master isSequential]} continue
        set name [$master getName]
        if {[string match ICG* $name] || [string match SDFH* $name]} continue
        if {![regexp $scan_cell $name -> size vt]} {
            error "scan: [$inst getName] is a $name, which has no scan twin"
        }
        set twin [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
        set nets {}
        foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
        set inst_name [$inst getName]
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block $twin $inst_name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
        }
        [$flop findITerm SE] connect $enable_net
        incr swapped
    }
    puts "scan: swapped $swapped flops for scan flops"
    return $swapped
}

# Every scan flop, with its clock port, as {inst clock}
proc ::scan::flops {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} { lappend found [list $inst [scan::clock_root $inst]] }
    }
    return $found
}

# Trace a flop's clock back through buffers, inverters and clock gates to a port
proc ::scan::clock_root {inst} {
    set pin [$inst findITerm CLK]
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$pin getNet]
        if {$net eq "NULL"} { return "" }
        if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
        set driver ""
        foreach other [$net getITerms] { if {[$other isOutputSignal]} { set driver [$other getInst] } }
        if {$driver eq ""} { return "" }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set pin [$driver findITerm CLK]
        } else {
            set inputs [lmap other [$driver getITerms] { if {[$other isInputSignal]} { set other } else { continue } }]
            if {[llength $inputs] != 1} { return "" }
            set pin [lindex $inputs 0]
        }
    }
    return ""
}

proc ::scan::center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order flops in a band as a loop that starts and ends at the east edge: west along its lower half, back east along its upper half
proc ::scan::loop_order {insts} {
    set placed [lmap inst $insts { list $inst {*}[scan::center $inst] }]
    set placed [lsort -integer -index 2 $placed]
    set half [expr {[llength $placed] / 2}]
    set lower [lsort -integer -decreasing -index 1 [lrange $placed 0 [expr {$half - 1}]]]
    set upper [lsort -integer -index 1 [lrange $placed $half end]]
    return [lmap entry [concat $lower $upper] { lindex $entry 0 }]
}

# Split flops into bands of equal count from south to north, each ordered as a loop
proc ::scan::bands {insts count} {
    set placed [lsort -integer -index 2 [lmap inst $insts { list $inst {*}[scan::center $inst] }]]
    set total [llength $placed]
    set result {}
    for {set band 0} {$band < $count} {incr band} {
        set first [expr {$band * $total / $count}]
        set last [expr {($band + 1) * $total / $count - 1}]
        lappend result [scan::loop_order [lmap entry [lrange $placed $first $last] { lindex $entry 0 }]]
    }
    return $result
}

# Drive an output port through a new buffer beside its pin. A port that was
# tied low when buffer_ports ran got no buffer of its own.
proc ::scan::buffer_port {port net} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::env(MTI_PORT_BUFFER)]
    if {$master eq "NULL"} { error "scan: no cell $::env(MTI_PORT_BUFFER)" }
    set name [string map {[ _ ] {}} [$port getName]]
    set buffer [odb::dbInst_create $block $master "${name}_buffer"]
    set port_net [odb::dbNet_create $block "${name}_buffered"]
    scan::reconnect $port $port_net
    foreach pin [$buffer getITerms] {
        if {[$pin isOutputSignal]} { $pin connect $port_net }
        if {[$pin isInputSignal]} { $pin connect $net }
    }
    set pin [$port getBBox]
    $buffer setLocation [expr {min([$pin xMin], [[$block getCoreArea] xMax] - [[$buffer getMaster] getWidth])}] [$pin yMin]
    $buffer setPlacementStatus PLACED
}

# Chain flops from a head net to a tail pin; every SI takes the QN of the flop before it
proc ::scan::stitch {head_net insts tail} {
    set previous $head_net
    foreach inst $insts {
        scan::reconnect [$inst findITerm SI] $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
            [$inst findITerm QN] connect $previous
        }
    }
    if {[string match *dbBTerm* $tail]} {
        scan::buffer_port $tail $previous
    } else {
        scan::reconnect $tail $previous
    }
}

# Write one line per chain with its length and clock, for the floorplan check
proc ::scan::report {file chains} {
    set out [open $file w]
    foreach chain $chains {
        lassign $chain name clock insts
        puts $out [join [list $name $clock [llength $insts] {*}[lmap inst $insts { $inst getName }]] "\t"]
    }
    close $out
}

# Keep a synchronizer's first stage off the end of a chain, where it would drive a port
proc ::scan::guard_end {insts first_stage} {
    set last [lindex $insts end]
    if {[llength $insts] > 1 && [string match $first_stage [$last getName]]} {
        set insts [lreplace $insts end-1 end $last [lindex $insts end-1]]
    }
    return $insts
}

# Stitch the top: chain k runs from the last chain of tile k through the spine's
# clk flops nearest that tile, and chain 8 runs through the hclk flops
proc ::scan::stitch_top {first_stage} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set middle [expr {([$die xMin] + [$die xMax]) / 2}]

    # Find each tile's chain index and side
    set tiles {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "mti_tile"} continue
        if {![regexp {tiles\\?\[(\d+)\\?\]} [$inst getName] -> index]} { error "scan: tile [$inst getName] has no index" }
        lassign [scan::center $inst] x y
        lappend tiles [list $index $inst [expr {$x < $middle ? "west" : "east"}] $y]
    }
    if {[llength $tiles] != 8} { error "scan: found [llength $tiles] tiles, not 8" }

    # Sort the spine's flops by clock and by side
    set groups [dict create west {} east {} hclk {}]
    foreach entry [scan::flops] {
        lassign $entry inst clock
        if {$clock eq "hclk"} {
            dict lappend groups hclk $inst
        } elseif {$clock eq "clk"} {
            dict lappend groups [expr {[lindex [scan::center $inst] 0] < $middle ? "west" : "east"}] $inst
        } else {
            error "scan: [$inst getName] is clocked from '$clock'"
        }
    }

    # Give the tiles of each side the bands of that side's flops, south to north
    set chains {}
    foreach side {west east} {
        set column [lsort -integer -index 3 [lsearch -all -inline -index 2 $tiles $side]]
        foreach tile $column band [scan::bands [dict get $groups $side] [llength $column]] {
            lassign $tile index inst
            set head [[$inst findITerm "scan_out\[3\]"] getNet]
            set band [scan::guard_end $band $first_stage]
            scan::stitch $head $band [scan::output_load "scan_out\[$index\]"]
            lappend chains [list $index clk $band]
        }
    }

    # Chain the hclk flops from scan_in[8] to scan_out[8]
    set band [scan::guard_end [scan::loop_order [dict get $groups hclk]] $first_stage]
    scan::stitch [scan::input_net "scan_in\[8\]"] $band [scan::output_load "scan_out\[8\]"]
    lappend chains [list 8 hclk $band]
    return [lsort -integer -index 0 $chains]
}
