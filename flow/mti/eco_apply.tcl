# Threshold swaps on the routed mti

read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
set db [ord::get_db]
set block [ord::get_db_block]

# Count the wired nets, which the swaps must leave as they are
proc wired_nets {block} {
  set count 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      incr count
    }
  }
  return $count
}
set wired [wired_nets $block]

# Make the swaps that eco_vt.tcl listed. A session without the router keeps
# every wire through swapMaster.
set stream [open $::env(RESULTS_DIR)/5_5_eco_swaps.txt]
set swaps 0
foreach line [split [read $stream] \n] {
  if {$line eq ""} {
    continue
  }
  # Split at the last space, since a name holds escaped brackets that a
  # Tcl list would unescape
  set split [string last " " $line]
  set name [string range $line 0 [expr {$split - 1}]]
  set master_name [string range $line [expr {$split + 1}] end]
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "eco_apply: cannot swap $name to $master_name"
  }
  $inst swapMaster $master
  incr swaps
}
close $stream

set after [wired_nets $block]
puts "eco_apply: $swaps cells swapped, $after of $wired wired nets kept"
if {$after != $wired} {
  error "eco_apply: [expr {$wired - $after}] nets lost their wires"
}
write_db $::env(RESULTS_DIR)/5_6_eco_apply.odb
