# expect: column 3 needs MY
# Bank 2 (bottom row, column 3) is turned back to R0, so its read port faces
# away from the spine.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {gen_bank\\?\[2\\?\]} [$inst getName]]} {
    set before [[$inst getBBox] xMin]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $before - [[$inst getBBox] xMin]}] $y
    $inst setPlacementStatus FIRM
  }
}
