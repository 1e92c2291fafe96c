# Top database with a deliberate test bug: one cell is moved into the middle
# of the keep-out at 40% of the width and 60% of the height

# Move the first logic cell of the top into the keep-out
read_db $::env(FAULT_DB)
set die [[ord::get_db_block] getDieArea]
set x [expr {[$die xMin] + int(0.40 * [$die dx])}]
set y [expr {[$die yMin] + int(0.60 * [$die dy])}]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    $inst setPlacementStatus PLACED
    $inst setLocation $x $y
    puts "moved [$inst getName] to ($x, $y)"
    break
}
write_db $::env(FAULT_DB)
