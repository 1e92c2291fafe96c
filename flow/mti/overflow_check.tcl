# Global-route overflow check of mti

# The congestion reports of the stage: the flow's first route and its
# repairs' routes, then the clock's routes (global_route_clock.tcl) and the
# last balancing and repairs (post_global_route.tcl)
set ::mti_congestion_reports {congestion congestion_post_repair_design congestion_post_repair_timing
  congestion_post_recover_power congestion_clock_leaves congestion_clock_balance congestion_clock_rebalance
  congestion_post_test_repair congestion_post_hold_repair}

# Count the overflow in the congestion reports of a global-route stage and
# stop on any. The router writes a report only when it ends with overflow.
proc mti_overflow_check {folder} {
  set total 0
  foreach name $::mti_congestion_reports {
    set path $folder/$name.rpt
    if {![file exists $path]} {
      continue
    }
    set stream [open $path]
    set text [read $stream]
    close $stream
    set cells [regexp -all {violation type:} $text]
    set overflow 0
    foreach {match amount} [regexp -all -inline {overflow:(\d+)} $text] {
      incr overflow $amount
    }
    if {$cells != [llength [regexp -all -inline {overflow:\d+} $text]]} {
      error "overflow_check: $path has $cells cells but not an overflow figure for each"
    }
    puts "overflow_check: $name.rpt, $overflow overflow in $cells global-route cells"
    incr total $overflow
  }
  if {$total} {
    error "overflow_check: the global route ends with $total overflow, and detailed routing needs none"
  }
  puts "overflow_check: no overflow"
}
