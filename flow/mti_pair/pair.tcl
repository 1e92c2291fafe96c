# Two abutted mti macros

set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(MTI_PAIR_OUT)

# Read the technology, the macro's abstract and the pair's netlist
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $::env(MTI_LEF)
read_verilog $::env(MTI_PAIR_NETLIST)
link_design mti_pair

set block [ord::get_db_block]
set master [[ord::get_db] findMaster mti]
set width [$master getWidth]
set height [$master getHeight]
puts "pair: mti is [ord::dbu_to_microns $width] x [ord::dbu_to_microns $height] um"

# Die of exactly two macro outlines, with no rows since the macros cover it
set die [odb::Rect]
$die init 0 0 $width [expr {2 * $height}]
$block setDieArea $die
puts "pair: die 0 0 [ord::dbu_to_microns $width] [ord::dbu_to_microns [expr {2 * $height}]] um"

# Place stack[0] at the south edge and stack[1] on top of it
set stack {}
foreach index {0 1} {
  set inst [$block findInst "stack\\\[$index\\\]"]
  if {$inst eq "NULL" || [$inst getMaster] ne $master} {
    error "pair: no mti instance stack\[$index\] in the netlist"
  }
  $inst setOrient R0
  $inst setOrigin 0 [expr {$index * $height}]
  $inst setPlacementStatus FIRM
  lappend stack $inst
  puts "pair: stack\[$index\] R0 at (0, [ord::dbu_to_microns [expr {$index * $height}]]) um"
}
if {[llength [$block getInsts]] != 2} {
  error "pair: the netlist holds [llength [$block getInsts]] instances, not 2"
}
lassign $stack south north

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Return the pin shapes of an instance's terminal in die coordinates, as
# {layer xMin yMin xMax yMax}
proc pin_shapes {inst terminal} {
  lassign [$inst getOrigin] x y
  set shapes {}
  foreach mpin [[[$inst getMaster] findMTerm $terminal] getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] \
        [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
        [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
    }
  }
  return $shapes
}

# Check the fill bus. Every fill_out pin of stack[0] must lie on the fill_in
# pin of stack[1], same layer and width, edge to edge on the seam, and both
# must be on one net of the netlist.
set seam $height
set joined 0
set faults {}
foreach mterm [$master getMTerms] {
  set out_name [$mterm getName]
  if {![string match fill_out_* $out_name]} {
    continue
  }
  set in_name [regsub {^fill_out_} $out_name fill_in_]
  set out_pin [$south findITerm $out_name]
  set in_pin [$north findITerm $in_name]
  if {$in_pin eq "NULL"} {
    lappend faults "$out_name has no $in_name"
    continue
  }
  if {[$out_pin getNet] eq "NULL" || [$out_pin getNet] ne [$in_pin getNet]} {
    lappend faults "$out_name of stack\[0\] and $in_name of stack\[1\] are not on one net"
    continue
  }
  set out_shapes [pin_shapes $south $out_name]
  set in_shapes [pin_shapes $north $in_name]
  if {[llength $out_shapes] != 1 || [llength $in_shapes] != 1} {
    lappend faults "$out_name has [llength $out_shapes] shapes and $in_name has [llength $in_shapes]"
    continue
  }
  lassign [lindex $out_shapes 0] out_layer out_x0 out_y0 out_x1 out_y1
  lassign [lindex $in_shapes 0] in_layer in_x0 in_y0 in_x1 in_y1
  if {$out_layer ne $in_layer} {
    lappend faults "$out_name is on $out_layer and $in_name on $in_layer"
  } elseif {$out_x0 != $in_x0 || $out_x1 != $in_x1} {
    lappend faults "$out_name spans x [ord::dbu_to_microns $out_x0] to [ord::dbu_to_microns $out_x1] um\
      and $in_name [ord::dbu_to_microns $in_x0] to [ord::dbu_to_microns $in_x1] um"
  } elseif {$out_y1 != $seam || $in_y0 != $seam} {
    lappend faults "$out_name ends at y [ord::dbu_to_microns $out_y1] um and $in_name starts at\
      [ord::dbu_to_microns $in_y0] um, not on the seam"
  } else {
    incr joined
  }
}
set fill_ports [llength [lsearch -all [lmap mterm [$master getMTerms] {$mterm getName}] fill_in_*]]
if {$joined != $fill_ports} {
  lappend faults "$joined of $fill_ports fill_in pins are joined"
}
foreach fault $faults {
  puts "pair: abutment fault: $fault"
}
if {[llength $faults] > 0} {
  error "pair: the fill bus does not join by abutment, [llength $faults] faults"
}
puts "pair: abutment of the fill bus, $joined of $fill_ports pins meet on the seam at y [ord::dbu_to_microns $seam] um"

# Check the supply straps the same way, and give the pair one supply pin
# over each strap, over its full height
foreach net_name {VDD VSS} type {POWER GROUND} {
  set net [$block findNet $net_name]
  $net setSpecial
  $net setSigType $type
  set bterm [odb::dbBTerm_create $net $net_name]
  $bterm setSigType $type
  $bterm setIoType INOUT
  set straps 0
  foreach strap [pin_shapes $south $net_name] {
    lassign $strap layer x0 y0 x1 y1
    if {$y0 != 0 || $y1 != $seam} {
      continue
    }
    set above [list $layer $x0 $seam $x1 [expr {2 * $seam}]]
    if {$above ni [pin_shapes $north $net_name]} {
      error "pair: the $net_name strap on $layer at x [ord::dbu_to_microns $x0] um has no strap above it"
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] $x0 0 $x1 [expr {2 * $seam}]
    $bpin setPlacementStatus FIRM
    incr straps
  }
  if {$straps == 0} {
    error "pair: mti has no $net_name strap over its full height"
  }
  puts "pair: $net_name, $straps straps joined on the seam"
}

# Give every signal port of the pair its instance pin's shape, which lies on
# the die edge, so that nothing is routed
set pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set iterms [[$bterm getNet] getITerms]
  if {[llength $iterms] != 1} {
    error "pair: port [$bterm getName] reaches [llength $iterms] instance pins"
  }
  set iterm [lindex $iterms 0]
  set bpin [odb::dbBPin_create $bterm]
  foreach shape [pin_shapes [$iterm getInst] [[$iterm getMTerm] getName]] {
    lassign $shape layer x0 y0 x1 y1
    if {$x0 != 0 && $y0 != 0 && $y1 != 2 * $seam} {
      error "pair: the pin of [$bterm getName] is not on the die edge"
    }
    odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1
  }
  $bpin setPlacementStatus FIRM
  incr pins
}
puts "pair: $pins signal pins"

# Write the database and the DEF that the stream reads
write_db $out/mti_pair.odb
write_def $out/mti_pair.def
puts "pair: wrote $out/mti_pair.odb"
