# After global placement of mti

# Release the fill register, which place.tcl held at the middle, for repair and legalization
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match fill_path.fill_out_* [$inst getName]]} {
    $inst setPlacementStatus PLACED
    incr count
  }
}
puts "post_global_place: $count fill register bits released"
