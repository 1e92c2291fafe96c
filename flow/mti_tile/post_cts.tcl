# Tile clock tree hook

# Read the constraints again now that the tree is built, so that the port
# delays count from the mean arrival of clk, then repair and legalize. The
# flow has unset SDC_FILE by this stage, and the constraints find their
# shared part beside it.
set ::clock_tree_built 1
set ::env(SDC_FILE) $::env(MTI_FLOW_SDC)
read_sdc $::env(MTI_FLOW_SDC)

# Buffer each scan_in port beside its pin. The stitch joins the first SI of
# a chain straight to the port, and hold repair adds no delay at a port, so
# that path would keep its violation.
source $::env(MTI_FLOW_COMMON)/scan.tcl
set block [ord::get_db_block]
for {set chain 0} {$chain < 4} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set net [$port getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [scan::is_buffer [[lindex $loads 0] getInst]]} { continue }
    set pin [$port getBBox]
    set x [ord::dbu_to_microns [expr {[$pin xMin] - [ord::microns_to_dbu 1.0]}]]
    set y [ord::dbu_to_microns [$pin yMin]]
    insert_buffer -buffer_cell $::env(MTI_PORT_BUFFER) -net [get_nets [$net getName]] -location [list $x $y] \
        -buffer_name "scan_in${chain}_buffer" -net_name "scan_in${chain}_buffered"
    puts "scan: buffered scan_in\[$chain\]"
}

estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement

# Keep SLVT within its share after repair
source $::env(MTI_FLOW_COMMON)/vt_plan.tcl
if {[vt::limit 27.0 30.0]} { detailed_placement }
puts [vt::report cts]

# Report the insertion delay at both corners
set out [open $::env(REPORTS_DIR)/cts_latency.txt w]
foreach corner {slow fast} {
    puts $out [format "mean_arrival_%s_ps %.1f" $corner [mean_clock_arrival clk $corner]]
}
close $out
foreach corner {slow fast} {
    report_clock_latency -clocks clk -scenes $corner >> $::env(REPORTS_DIR)/cts_latency.txt
}
