# Floorplan facts

# Read the database named by the caller and print one fact per line
read_db $::env(FACTS_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
proc um {value} { return [format %.4f [expr {$value / $::dbu}]] }
proc box {rect} { return "[um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]]" }

# Outline and rows
puts "die [box [$block getDieArea]]"
puts "core [box [$block getCoreArea]]"

# Track grids of the pin layers
foreach name {M4 M6} {
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $name]]
    if {$grid eq "NULL"} continue
    set ys [$grid getGridY]
    puts "tracks $name [um [lindex $ys 0]] [um [expr {[lindex $ys 1] - [lindex $ys 0]}]]"
}

# Cells: area and count by kind, flops without a scan twin, and macros
set cell_area 0.0
set logic_area 0.0
set logic_cells 0
set slvt_cells 0
set scan_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        puts "macro [$inst getName] [$master getName] [$inst getOrient] [box [$inst getBBox]] [$inst getPlacementStatus]"
        continue
    }

    # Count taps into the placed area, as at placement, and leave fill and decap out
    if {![regexp {^(FILLER|DECAP)} [$master getName]]} { set cell_area [expr {$cell_area + $area}] }
    if {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        set logic_area [expr {$logic_area + $area}]
        incr logic_cells
        if {[string match *_SL [$master getName]]} { incr slvt_cells }
    }
    if {[string match SDFH* [$master getName]]} { incr scan_flops }
    if {[$master isSequential] && ![regexp {^(SDFH|ICG)} [$master getName]]} {
        puts "plain_flop [$inst getName] [$master getName]"
    }
    if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
        puts "unplaced [$inst getName]"
    }
}
puts "cell_area [format %.2f $cell_area]"
puts "logic_area [format %.2f $logic_area]"
puts "scan_flops $scan_flops"
puts "logic_cells $logic_cells"
puts "slvt_cells $slvt_cells"

# Ports: layer and shape of each pin
foreach port [$block getBTerms] {
    foreach pin [$port getBPins] {
        foreach shape [$pin getBoxes] {
            puts "port [$port getName] [$port getSigType] [[$shape getTechLayer] getName] [box $shape]"
        }
    }
}

# Cells that overlap the keep-out, given as fractions of the die for its center and a side in um
if {[info exists ::env(FACTS_KEEPOUT)]} {
    lassign $::env(FACTS_KEEPOUT) fraction_x fraction_y side
    set die [$block getDieArea]
    set center_x [expr {[$die xMin] + $fraction_x * [$die dx]}]
    set center_y [expr {[$die yMin] + $fraction_y * [$die dy]}]
    set half [expr {$side * $dbu / 2}]
    set inside 0
    foreach inst [$block getInsts] {
        set bbox [$inst getBBox]
        if {[$bbox xMax] > $center_x - $half && [$bbox xMin] < $center_x + $half
            && [$bbox yMax] > $center_y - $half && [$bbox yMin] < $center_y + $half} { incr inside }
    }
    puts "keepout_cells $inside"
}

# Blockages and the layers of routing obstructions
foreach blockage [$block getBlockages] {
    puts "placement_blockage [box [$blockage getBBox]] [expr {[$blockage isSoft] ? "soft" : "hard"}]"
}
foreach obstruction [$block getObstructions] {
    puts "routing_blockage [[[$obstruction getBBox] getTechLayer] getName] [box [$obstruction getBBox]]"
}

# Scan chains, traced from each scan_in port through the SI pins
proc loads_past_buffers {net} {
    set found {}
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} continue
        set inst [$pin getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} { lappend found {*}[loads_past_buffers [$output getNet]] }
            }
        } else {
            lappend found [list pin $pin]
        }
    }
    foreach port [$net getBTerms] { lappend found [list port $port] }
    return $found
}
proc clock_root {inst} {
    set pin [$inst findITerm CLK]
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$pin getNet]
        if {$net eq "NULL"} { return none }
        if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
        set driver ""
        foreach other [$net getITerms] { if {[$other isOutputSignal]} { set driver [$other getInst] } }
        if {$driver eq ""} { return none }
        if {[string match ICG* [[$driver getMaster] getName]]} {
            set pin [$driver findITerm CLK]
        } else {
            set inputs [lmap other [$driver getITerms] { if {[$other isInputSignal]} { set other } else { continue } }]
            if {[llength $inputs] != 1} { return none }
            set pin [lindex $inputs 0]
        }
    }
    return none
}
foreach port [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$port getName] -> chain]} continue
    set net [$port getNet]
    set flops {}
    set clocks {}
    set end open
    while {$net ne "NULL" && [llength $flops] < 100000} {
        set next ""
        foreach entry [loads_past_buffers $net] {
            lassign $entry kind load
            if {$kind eq "port"} {
                if {[string match scan_out* [$load getName]]} { set end [$load getName] }
            } elseif {[[$load getMTerm] getName] eq "SI"} {
                set next [$load getInst]
            }
        }
        if {$next eq "" || $end ne "open"} break
        lappend flops [$next getName]
        dict set clocks [clock_root $next] 1
        set net [[$next findITerm QN] getNet]
    }
    puts "chain $chain [llength $flops] $end [join [dict keys $clocks] ,] [lindex $flops end]"
}
