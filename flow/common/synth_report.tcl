# Synthesis summary

source $::env(MTI_FLOW_COMMON)/vt_plan.tcl

# Count cells, flops and area, with each flop at the size of its scan twin
set db [ord::get_db]
set cells 0
set flops 0
set area 0.0
set scan_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {[$master getWidth] * [$master getHeight] / double([$db getDbuPerMicron]) ** 2}]
    incr cells
    set area [expr {$area + $cell_area}]
    if {[regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} [$master getName] -> size flavour]} {
        incr flops
        set twin [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
        set cell_area [expr {[$twin getWidth] * [$twin getHeight] / double([$db getDbuPerMicron]) ** 2}]
    }
    set scan_area [expr {$scan_area + $cell_area}]
}

# Size the core for the planned utilization
set utilization 0.58
set lines [list \
    "cells $cells" \
    "flops $flops" \
    [format "area_um2 %.1f" $area] \
    [format "area_with_scan_um2 %.1f" $scan_area] \
    [format "core_for_%.0f_pct_um2 %.1f" [expr {100 * $utilization}] [expr {$scan_area / $utilization}]] \
    [vt::report synthesis]]
set out [open $::env(REPORTS_DIR)/synth_summary.txt w]
foreach line $lines {
    puts $line
    puts $out $line
}
close $out
