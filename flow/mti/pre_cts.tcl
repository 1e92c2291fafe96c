# Before the clock tree of mti

set block [ord::get_db_block]

# Estimate clock wires on M5, where the tree is routed. The platform's
# default of 51 ohm/um is closer to M2 and overstates the tree's delay.
set_wire_rc -clock -layer M5

# Upsize the clock gates, which the RTL instantiates at x1. At x1 a gate
# took 95 ps and gave 125 ps of slew to the root of its branch at the slow
# corner, and the tree builder balanced the 121 gates 160 ps apart.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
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

# Skip the flow's metrics report, which took four minutes here before the
# post-tree repair. post_cts.tcl reports slack and the clock instead.
set ::env(SKIP_REPORT_METRICS) 1
