read_db $::env(DB)
set block [ord::get_db_block]

# one line an instance: unit and box, taps left out
set out [open $::env(OUT) w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock]} {
    set unit sram
  } elseif {[string match *tapvpwrvgnd* [$master getName]]} {
    continue
  } elseif {[string first / $name] < 0} {
    set unit top
  } else {
    set unit [lindex [split $name /] 0]
  }
  set box [$inst getBBox]
  puts $out "$unit [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out
