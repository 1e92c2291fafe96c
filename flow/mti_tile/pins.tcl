# Tile pins

# Find the M4 track grid. Every signal pin goes on the east edge, which faces
# the spine, and the top snaps tile origins to 0.192 um in y, so a pin on the
# tile's own M4 tracks is also on the top's.
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer M4]
set grid [$block findTrackGrid $layer]
set die [$block getDieArea]

# Collect the M4 tracks along the edge, away from the corners
set margin [ord::microns_to_dbu 1.0]
set tracks {}
foreach y [$grid getGridY] {
    if {$y > [$die yMin] + $margin && $y < [$die yMax] - $margin} { lappend tracks $y }
}

# Order the ports from south to north: results and control, then operands
proc port_bits {block base} {
    set found {}
    foreach port [$block getBTerms] {
        if {[regexp {^(\w+)(?:\[(\d+)\])?$} [$port getName] -> name bit] && $name eq $base} {
            lappend found [list [$port getName] [expr {$bit eq "" ? 0 : $bit}]]
        }
    }
    return [lmap entry [lsort -integer -index 1 $found] { lindex $entry 0 }]
}
set ordered {}
foreach base {result_data result_valid op_credit rst_n test_mode scan_en op_valid op_beat op_data} {
    lappend ordered {*}[port_bits $block $base]
}

# Reserve the middle track for clk and the middle of each quarter for its scan chain
set total [expr {[llength $ordered] + 9}]
set stride [expr {[llength $tracks] / $total}]
if {$stride < 2} { error "pins: $total pins do not fit the east edge" }
set first [expr {([llength $tracks] - $stride * ($total - 1)) / 2}]
set slots {}
for {set slot 0} {$slot < $total} {incr slot} { lappend slots [lindex $tracks [expr {$first + $slot * $stride}]] }
set reserved [dict create [expr {$total / 2}] clk]
for {set chain 0} {$chain < 4} {incr chain} {
    set center [expr {int(($chain + 0.5) * $total / 4)}]
    dict set reserved [expr {$center - 1}] "scan_in\[$chain\]"
    dict set reserved $center "scan_out\[$chain\]"
}

# Place each pin at its slot on the die edge
set east [ord::dbu_to_microns [$die xMax]]
set next 0
for {set slot 0} {$slot < $total} {incr slot} {
    if {[dict exists $reserved $slot]} {
        set name [dict get $reserved $slot]
    } else {
        set name [lindex $ordered $next]
        incr next
    }
    place_pin -pin_name $name -layer M4 -location [list $east [ord::dbu_to_microns [lindex $slots $slot]]] \
        -pin_size {0.240 0.024} -force_to_die_boundary
}
if {$total != [llength [$block getBTerms]]} { error "pins: placed $total of [llength [$block getBTerms]] ports" }
puts "pins: placed $total pins on M4, every $stride tracks"
