# expect: above the 6.9 um grid
# Bank 5 (top row, column 2) is raised by 2.5 um, an offset that is known to
# overflow at the SRAM's top-edge pins.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {gen_bank\\?\[5\\?\]} [$inst getName]]} {
    set location [$inst getLocation]
    $inst setPlacementStatus PLACED
    $inst setLocation [lindex $location 0] [expr {[lindex $location 1] + 2500}]
    $inst setPlacementStatus FIRM
  }
}
