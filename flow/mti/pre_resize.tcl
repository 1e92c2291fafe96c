# Channel exits of the west ports

set block [ord::get_db_block]
set die [$block getDieArea]

# Find the channels between the west column's tiles
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mti_tile" && [$inst getOrient] eq "R0"} {
    set box [$inst getBBox]
    lappend tiles [list [$box yMin] [$box yMax] [$box xMax]]
  }
}
set tiles [lsort -integer -index 0 $tiles]
set channels {}
for {set row 1} {$row < [llength $tiles]} {incr row} {
  lappend channels [list [lindex $tiles [expr {$row - 1}] 1] [lindex $tiles $row 0]]
}
if {[llength $channels] != 3} {
  error "pre_resize: [llength $channels] channels in the west column, not 3"
}
set mouth_x [expr {[lindex $tiles 0 2] + [ord::microns_to_dbu 2.0]}]

# Put a buffer at the spine end of each west port's channel where the port's
# logic lies above or below the channel. Otherwise repair_design buffers the
# net along a Steiner tree up the west edge, over the tiles, and
# legalization puts that buffer in another channel: on top-19, res_ready's
# net ran 100 um up the west edge between two channel mouths (net523, 164 of
# the global route's 482 overflows on M3).
set reach [ord::microns_to_dbu 10.0]
set exits 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$bterm getBBox] xMin] != [$die xMin]} {
    continue
  }
  set pin_y [expr {([[$bterm getBBox] yMin] + [[$bterm getBBox] yMax]) / 2}]
  set channel ""
  foreach span $channels {
    if {$pin_y >= [lindex $span 0] && $pin_y <= [lindex $span 1]} {
      set channel $span
    }
  }
  set pins [$net getITerms]
  if {$channel eq "" || [llength $pins] != 1} {
    continue
  }
  set port_buffer [[lindex $pins 0] getInst]
  if {![string match BUF* [[$port_buffer getMaster] getName]]} {
    continue
  }

  # Find the far side of the port buffer
  if {[$bterm getIoType] eq "INPUT"} {
    set far_net [[$port_buffer findITerm Y] getNet]
  } else {
    set far_net [[$port_buffer findITerm A] getNet]
  }
  set beyond 0
  foreach pin [$far_net getITerms] {
    if {[$pin getInst] eq $port_buffer} {
      continue
    }
    lassign [$pin getAvgXY] found x y
    set beyond [expr {max($beyond, [lindex $channel 0] - $y, $y - [lindex $channel 1])}]
  }
  if {$beyond < $reach} {
    continue
  }

  set location [list [ord::dbu_to_microns $mouth_x] [ord::dbu_to_microns $pin_y]]
  if {[$bterm getIoType] eq "INPUT"} {
    insert_buffer -net [get_nets [$far_net getName]] -buffer_cell BUFx4_ASAP7_75t_R -location $location \
      -buffer_name channel_exit
  } else {
    insert_buffer -load_pins [get_pins [$port_buffer getName]/A] -buffer_cell BUFx4_ASAP7_75t_R -location $location \
      -buffer_name channel_exit -net_name channel_exit_net
  }
  incr exits
}
puts "pre_resize: $exits west ports buffered at their channel's spine end"
