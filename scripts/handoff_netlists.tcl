# Hand-off netlists of mti

# Read the final database as the flow left it; nothing is written back
read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
puts "handoff: read [$block getName], [llength [$block getInsts]] instances, [llength [$block getBTerms]] ports"

# Leave out masters without signal pins (fillers, taps, decaps), as the flow's netlist does
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set types [lmap mterm [$master getMTerms] { $mterm getSigType }]
        if {[llength $types] && [llength [lsearch -all -not -regexp $types {^(POWER|GROUND)$}]] == 0} {
            lappend physical [$master getName]
        }
    }
}
puts "handoff: [llength $physical] masters without signal pins left out"

# Write the netlist without and with the supply pins
write_verilog -remove_cells $physical $::env(HANDOFF_OUT)/mti.v
puts "handoff: wrote $::env(HANDOFF_OUT)/mti.v"
write_verilog -include_pwr_gnd -remove_cells $physical $::env(HANDOFF_OUT)/mti_pg.v
puts "handoff: wrote $::env(HANDOFF_OUT)/mti_pg.v"
