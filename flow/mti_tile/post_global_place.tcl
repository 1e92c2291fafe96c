# Tile scan stitch

source $::env(MTI_FLOW_COMMON)/scan.tcl

# Collect the scan flops, which must all run on clk
set flops {}
foreach entry [scan::flops] {
    lassign $entry inst clock
    if {$clock ne "clk"} { error "scan: [$inst getName] is clocked from '$clock', not clk" }
    lappend flops $inst
}

# Stitch four chains of equal length, one for each quarter of the tile from south to north
set chains {}
set chain 0
foreach band [scan::bands $flops 4] {
    scan::stitch [scan::input_net "scan_in\[$chain\]"] $band [scan::output_load "scan_out\[$chain\]"]
    lappend chains [list $chain clk $band]
    incr chain
}

# Record the chains beside the reports
scan::report $::env(REPORTS_DIR)/scan_chains.tsv $chains
puts "scan: stitched [llength $flops] flops into [llength $chains] chains"
