# Threshold-voltage plan

# Match the flavour in a cell name. Flops, taps and ties are LVT, synthesis
# maps logic to LVT and RVT, and repair brings in SLVT where a path needs it,
# up to a cap. The tile's clock buffers are LVT, the top's SLVT.
namespace eval ::vt {
    variable flavour {_ASAP7_75t_(SL|L|R)$}
}

# Count logic cells by flavour, leaving out taps, fill and decap
proc ::vt::census {} {
    variable flavour
    set counts [dict create SL 0 L 0 R 0]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || [$master isBlock]} continue
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
        if {[regexp $flavour [$master getName] -> tag]} { dict incr counts $tag }
    }
    return $counts
}

proc ::vt::share {counts} {
    set total [tcl::mathop::+ {*}[dict values $counts]]
    return [expr {$total ? 100.0 * [dict get $counts SL] / $total : 0.0}]
}

# Swap SLVT cells with the most setup slack for their LVT twins until SLVT is
# within the cap. Cells of the clock tree keep the flavour of its plan: a
# clock pin has no setup slack of its own, so they would go first.
proc ::vt::limit {cap_pct min_slack} {
    set counts [vt::census]
    set total [tcl::mathop::+ {*}[dict values $counts]]
    set excess [expr {[dict get $counts SL] - int(floor($cap_pct * $total / 100.0))}]
    if {$excess <= 0} { return 0 }
    set candidates {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [[$inst getMaster] getName]
        if {![string match *_ASAP7_75t_SL $name]} continue
        if {[vt::drives_clock $inst]} continue
        set slack [vt::slack $inst]
        if {$slack > $min_slack} { lappend candidates [list $inst $slack] }
    }
    set swapped 0
    set db [ord::get_db]
    foreach entry [lsort -real -decreasing -index 1 $candidates] {
        if {$swapped >= $excess} break
        set inst [lindex $entry 0]
        set twin [$db findMaster [regsub {_SL$} [[$inst getMaster] getName] _L]]
        if {$twin eq "NULL"} continue
        if {[$inst swapMaster $twin]} { incr swapped }
    }
    return $swapped
}

# Whether an instance drives a clock net
proc ::vt::drives_clock {inst} {
    foreach pin [$inst getITerms] {
        if {![$pin isOutputSignal]} continue
        set net [$pin getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 1 }
    }
    return 0
}

# Worst setup slack through an instance's outputs
proc ::vt::slack {inst} {
    set worst 1e30
    foreach pin [$inst getITerms] {
        if {![$pin isOutputSignal]} continue
        set slack [get_property [get_pins [$pin getName]] slack_max]
        if {$slack ne "" && $slack < $worst} { set worst $slack }
    }
    return $worst
}

proc ::vt::report {label} {
    set counts [vt::census]
    set line [format "vt: %s LVT %d RVT %d SLVT %d, SLVT share %.1f%%" $label \
        [dict get $counts L] [dict get $counts R] [dict get $counts SL] [vt::share $counts]]
    return $line
}
