# Stack of two mti macros

set block [ord::get_db_block]
set die [$block getDieArea]

# Find the instances, southern one first by name
set stack {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mti"} {
    lappend stack $inst
  }
}
if {[llength $stack] != 2} {
  error "macro_place: expected 2 mti instances, found [llength $stack]"
}
set stack [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $stack]

# Abut them north to south, so that the fill pins and M9 supply pins meet
set height [[[lindex $stack 0] getMaster] getHeight]
if {2 * $height != [$die dy] || [[[lindex $stack 0] getMaster] getWidth] != [$die dx]} {
  error "macro_place: the die is not two macro outlines tall"
}
set y [$die yMin]
foreach inst $stack {
  $inst setOrient R0
  $inst setLocation [$die xMin] $y
  $inst setPlacementStatus FIRM
  puts "macro_place: [$inst getName] R0 at (0, [ord::dbu_to_microns $y])"
  incr y $height
}
