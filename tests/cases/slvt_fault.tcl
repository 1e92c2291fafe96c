# Tile database with a deliberate test bug: every third cell is swapped to
# its SLVT twin, over the 28% that the floorplan check allows

# Swap every third logic cell that has an SLVT twin
read_db $::env(FAULT_DB)
set swapped 0
set index 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name] || ![regexp {^(.*)_ASAP7_75t_[LR]$} $name -> stem]} continue
    if {[incr index] % 3} continue
    set twin [[ord::get_db] findMaster ${stem}_ASAP7_75t_SL]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} { incr swapped }
}
puts "swapped $swapped cells to SLVT"
write_db $::env(FAULT_DB)
