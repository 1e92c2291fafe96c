# Tile scan stitch

source $::env(MTI_FLOW_COMMON)/scan.tcl

# Stitch four chains of equal length, one for each quarter of the tile from south to north
set flops [lmap entry [scan::flops] { lindex $entry 0 }]
set chains {}
set chain 0
foreach band [scan::bands $flops 4] {
    scan::stitch [scan::input_net "scan_in\[$chain\]"] $band [scan::output_load "scan_out\[$chain\]"]
    lappend chains [list $chain clk $band]
    incr chain
}

# Record the chains for the floorplan check
scan::report $::env(REPORTS_DIR)/scan_chains.tsv $chains
puts "scan: stitched [llength $flops] flops into [llength $chains] chains"
