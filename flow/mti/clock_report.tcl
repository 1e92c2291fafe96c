# Clock arrival report of mti

# Return {corner {min max}} of the rising clk arrival at a pin, in ps
proc mti_arrivals {pin clock_name} {
  sta::find_timing
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> corner clock]} {
        continue
      }
      if {$clock ne $clock_name} {
        continue
      }
      set time [expr {[sta::time_sta_ui [$path arrival]]}]
      if {[dict exists $found $corner $side]} {
        set time [tcl::mathfunc::$side $time [dict get $found $corner $side]]
      }
      dict set found $corner $side $time
    }
    $paths finish
  }
  return $found
}

# Return {corner value} of the tile's own clk latency, the max clock-tree
# arc of its Liberty view at each corner. The arcs' middle lay 30 ps under
# the mean register arrival of the tile's sign-off at SS (204.4 ps against
# 234.0 ps, tile-signoff-2), and the max arc within 10 ps of it at every
# corner.
proc mti_tile_latency {} {
  set latency {}
  foreach corner {slow fast typical} {
    set variable [string toupper $corner]_LIB_FILES
    if {![info exists ::env($variable)]} {
      continue
    }
    foreach file $::env($variable) {
      if {![string match *mti_tile_*.lib $file]} {
        continue
      }
      set stream [open $file]
      set text [read $stream]
      close $stream
      set values [regexp -all -inline {timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text]
      if {[llength $values] != 4} {
        error "clock_report: no clock-tree arcs in $file"
      }
      dict set latency $corner [tcl::mathfunc::max [lindex $values 1] [lindex $values 3]]
    }
  }
  return $latency
}

# Print the insertion delay and spread of clk at the spine's registers, the
# SRAMs and the tiles, and the flat skew over all of them with the tiles'
# own latency added, at each corner
proc mti_clock_report {label} {
  puts "clock_report: $label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  set tile_latency [mti_tile_latency]
  set groups {registers gated srams tile_pins tiles}
  set arrivals {}
  foreach pin [all_registers -clock clk -clock_pins] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    set name [[$inst getMaster] getName]
    if {$name eq "mti_tile"} {
      set group tile_pins
    } elseif {[string match fakeram* $name]} {
      set group srams
    } elseif {[[[$inst findITerm CLK] getNet] getName] ne "" && [mti_is_gated [[$inst findITerm CLK] getNet]]} {
      set group gated
    } else {
      set group registers
    }
    dict for {corner sides} [mti_arrivals $pin clk] {
      set middle [expr {([dict get $sides min] + [dict get $sides max]) / 2.0}]
      dict lappend arrivals $group,$corner $middle
      if {$group eq "tile_pins"} {
        dict lappend arrivals tiles,$corner [expr {$middle + [dict get $tile_latency $corner]}]
      }
    }
  }
  foreach corner {slow fast} {
    set all {}
    foreach group $groups {
      if {![dict exists $arrivals $group,$corner]} {
        # Say so: with scan_en held at 1 no gated register had an arrival,
        # and the report once left them out without a word
        puts [format "clock_report: %s %s %-9s no pin has a clk arrival" $label $corner $group]
        continue
      }
      set values [dict get $arrivals $group,$corner]
      if {$group ne "tile_pins"} {
        lappend all {*}$values
      }
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      puts [format "clock_report: %s %s %-9s %5d pins, mean %6.1f ps, %6.1f to %6.1f ps" $label $corner $group \
        [llength $values] $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
    set low [tcl::mathfunc::min {*}$all]
    set high [tcl::mathfunc::max {*}$all]
    puts [format "clock_report: %s %s flat insertion %.1f ps, skew %.1f ps" $label $corner $high [expr {$high - $low}]]
  }
}

# Tell whether a clock net lies behind a clock gate
proc mti_is_gated {net} {
  while {1} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return 1
    }
    set input [lindex [lmap pin [$driver getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}] 0]
    set net [$input getNet]
  }
}
