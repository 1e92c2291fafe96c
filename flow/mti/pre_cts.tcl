# Before the clock tree of mti

set block [ord::get_db_block]

# Keep legalization from dropping clock and repair buffers into the channels
source $::env(MTI_FLOW_DIR)/strays.tcl
mti_guard_legalization

# Estimate clock wires on M5, where the tree is routed. The platform's
# default of 51 ohm/um is closer to M2 and overstates the tree's delay.
set_wire_rc -clock -layer M5

# Upsize the clock gates, which the RTL instantiates at x1. At x1 a gate
# took 95 ps and gave 125 ps of slew to the root of its branch at the slow
# corner, and the tree builder balanced the 121 gates 160 ps apart. The
# tree is built in the super-low threshold (SLVT), whose cells are about 15%
# faster than LVT's at the slow corner (BUFx12 at 48 fF: 160 against 187 ps
# in the kit's tables): with LVT, insertion at global route had a floor of
# 675.9 ps from the latest group without delay buffers (top-22), against
# the specification's 595 ps. Delay buffers of the balancing stay in LVT.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
set gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
    $inst swapMaster $gate_master
    incr gates
  }
}
puts "pre_cts: $gates clock gates upsized to ICGx4"

# Take the SRAMs' clock pins off clk, so that the tree builder does not put
# them on the tiles' macro tree, which would clock them about 200 ps early.
# post_cts.tcl hangs them on the register tree.
set ::mti_sram_clocks {}
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL" || [$net getName] ne "clk"} {
    error "pre_cts: [$inst getName]/clk is not on clk"
  }
  $pin disconnect
  lappend ::mti_sram_clocks [$inst getName]
}
if {[llength $::mti_sram_clocks] != 10} {
  error "pre_cts: expected 10 SRAM clock pins on clk, found [llength $::mti_sram_clocks]"
}
puts "pre_cts: [llength $::mti_sram_clocks] SRAM clock pins taken off clk"

# Find the tile rows. Each row's band reaches to the middle of the channels
# beside it, and the spine's middle splits a band into its west and east
# clusters.
set die [$block getDieArea]
set ::row_centres {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mti_tile" && [$inst getOrient] eq "R0"} {
    set box [$inst getBBox]
    lappend ::row_centres [expr {([$box yMin] + [$box yMax]) / 2}]
    set west_edge [$box xMax]
  }
}
set ::row_centres [lsort -integer $::row_centres]
if {[llength $::row_centres] != 4} {
  error "pre_cts: [llength $::row_centres] tile rows, not 4"
}
set ::middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
proc row_band {y} {
  set band 0
  foreach low [lrange $::row_centres 0 end-1] high [lrange $::row_centres 1 end] {
    if {$y > ($low + $high) / 2} {
      incr band
    }
  }
  return $band
}
proc cluster_of {x y} {
  return [row_band $y][expr {$x < $::middle_x ? "w" : "e"}]
}

# Clone each clock gate of clk whose registers lie in more than one cluster,
# a copy for each cluster beside its registers, and move every gate to the
# middle of its registers. The dispatcher's upper_clock gate drove 418
# registers over 264 um of height, and its branch's buffers ran 150 um to
# the latest sinks of top-18 and top-19. A gate keeps its cluster's
# registers only, so the tree reaches each gated branch at its own row.
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [[[$inst findITerm CLK] getNet] getName] eq "clk"} {
    lappend gates $inst
  }
}
set clones 0
foreach gate $gates {
  set clusters {}
  foreach pin [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$pin getInst] ne $gate} {
      lassign [$pin getAvgXY] found x y
      dict lappend clusters [cluster_of $x $y] [list $pin $x $y]
    }
  }
  set order [lsort -command {apply {{a b} {expr {[llength [lindex $b 1]] - [llength [lindex $a 1]]}}}} \
    [lmap {key pins} $clusters {list $key $pins}]]
  foreach entry $order {
    lassign $entry key pins
    if {$entry eq [lindex $order 0]} {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$key"]
      foreach pin_name {CLK ENA SE} {
        [$copy findITerm $pin_name] connect [[$gate findITerm $pin_name] getNet]
      }
      set net [odb::dbNet_create $block "[[[$gate findITerm GCLK] getNet] getName]_$key"]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach load $pins {
        [lindex $load 0] disconnect
        [lindex $load 0] connect $net
      }
      incr clones
    }
    set sum_x 0
    set sum_y 0
    foreach load $pins {
      incr sum_x [lindex $load 1]
      incr sum_y [lindex $load 2]
    }
    $copy setLocation [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]
    $copy setPlacementStatus PLACED
  }
}
puts "pre_cts: [llength $gates] clock gates of clk, $clones copies added"

# Build the planned distribution of clk: a trunk from the west pin along
# the middle channel to the spine, a buffer for each half of the macro, and
# a tap for each tile row in the middle of the west logic strip, which
# drives the row's clock gates and free-running registers through trees
# that the tree builder then grows. Each tile has a tap of its own in the
# middle of its side's strip. The east strip holds few clocked cells (54 on
# top-20), and a tap of their own for each row stopped the tree builder
# (an assertion in its sink clustering on a row's 18 east clock gates).
set sram_west [$die xMax]
set sram_east [$die xMin]
set east_edge [$die xMax]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    set sram_west [expr {min($sram_west, [$box xMin])}]
    set sram_east [expr {max($sram_east, [$box xMax])}]
  } elseif {[[$inst getMaster] getName] eq "mti_tile" && [$inst getOrient] eq "MY"} {
    set east_edge [expr {min($east_edge, [$box xMin])}]
  }
}
set strip_x [dict create w [expr {($west_edge + $sram_west) / 2}] e [expr {($sram_east + $east_edge) / 2}]]
proc clock_buffer {name x y input {master BUFx12_ASAP7_75t_SL}} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create [ord::get_db_block] ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $output
}
set clk_net [$block findNet clk]
set sinks [lmap pin [$clk_net getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
set west_x [dict get $strip_x w]
set clk_y [expr {([lindex $::row_centres 1] + [lindex $::row_centres 2]) / 2}]
set lower_y [expr {([lindex $::row_centres 0] + [lindex $::row_centres 1]) / 2}]
set upper_y [expr {([lindex $::row_centres 2] + [lindex $::row_centres 3]) / 2}]
# Drive the trunk and the halves with BUFx24, since each half carries two
# row taps and four tile taps: at BUFx12 the row taps' output came 20 ps
# later once the tile taps hung on the halves (a trial on top-20's
# placement, 263.5 against 243.8 ps at SS)
set trunk [clock_buffer clock_trunk $west_x $clk_y $clk_net BUFx24_ASAP7_75t_SL]
set halves [list [clock_buffer clock_lower $west_x $lower_y $trunk BUFx24_ASAP7_75t_SL] \
  [clock_buffer clock_upper $west_x $upper_y $trunk BUFx24_ASAP7_75t_SL]]
set taps {}
set tile_taps {}
foreach centre $::row_centres band {0 1 2 3} {
  set half [lindex $halves [expr {$band / 2}]]
  dict set taps $band [clock_buffer clock_row_$band $west_x $centre $half]
  foreach side {w e} {
    dict set tile_taps $band$side [clock_buffer clock_tiles_$band$side [dict get $strip_x $side] $centre $half]
  }
}

# Give the result port's registers and their clock gates, held beside the
# res_* pins at the west end of their channel (strays.tcl), a tap of their
# own on the half that serves that channel. On their row's tap the clock
# crossed the channel behind the tree builder's buffers, and the first
# global route put that group's floor at 623.0 ps at SS, against a median
# of 484.7 ps (top-26, 3 threads); from the half it arrives early, which the
# balancing's delay buffers can take up.
set port_taps {}
if {[mti_port_register_on]} {
  lassign [mti_port_region] port_x_low port_y_low port_x_high port_y_high
  set port_y [expr {($port_y_low + $port_y_high) / 2}]
  set port_tap [clock_buffer clock_port [expr {($port_x_low + $port_x_high) / 2}] $port_y \
    [lindex $halves [expr {[row_band $port_y] / 2}]]]
  set port_taps [list $port_tap]
}

# Give each tile a tap of its own beside its row's tap. The tile's own tree
# takes about 200 ps at SS, so its pin must be clocked that much before the
# spine's registers: as macro sinks on the row's tree the tiles came 94 ps
# after them in a trial on top-19's placement.
set port_sinks 0
foreach pin $sinks {
  lassign [$pin getAvgXY] found x y
  $pin disconnect
  if {[[[$pin getInst] getMaster] getName] eq "mti_tile"} {
    $pin connect [dict get $tile_taps [cluster_of $x $y]]
  } elseif {[llength $port_taps] && $x >= $port_x_low && $x <= $port_x_high && $y >= $port_y_low && $y <= $port_y_high} {
    $pin connect $port_tap
    incr port_sinks
  } else {
    $pin connect [dict get $taps [row_band $y]]
  }
}
if {[llength $port_taps]} {
  puts "pre_cts: clock_port drives $port_sinks sinks"
  if {$port_sinks == 0} {
    error "pre_cts: no clock pin in the result port's region"
  }
}
dict for {key tap} $taps {
  puts "pre_cts: clock_row_$key drives [expr {[llength [$tap getITerms]] - 1}] sinks"
}

# Grow trees below the taps and the gates only, so that the tree builder
# keeps the planned distribution as it is
set clock_nets [lmap tap [concat [dict values $taps] $port_taps] {$tap getName}]
lappend clock_nets hclk
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend clock_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets [join $clock_nets " "]]]
puts "pre_cts: the tree builder grows [llength $clock_nets] clock nets"
global_connect

# Skip the flow's metrics report, which took four minutes here before the
# post-tree repair. post_cts.tcl reports slack and the clock instead.
set ::env(SKIP_REPORT_METRICS) 1
