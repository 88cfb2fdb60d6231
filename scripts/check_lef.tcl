source flow/pcc/setup.tcl
set_thread_count 4

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set database [setting DATABASE $build/final.odb]
set lef [setting LEF $build/handoff/pcc.lef]

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL: $message"
}

foreach path [list $database $lef] {
  if {![file readable $path]} {
    puts "FAIL: check_lef: cannot read $path"
    exit 1
  }
}
set file [open $lef]
set text [read $file]
close $file

read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# microns in the LEF to database units
proc units {values} {
  return [lmap value $values {expr {round($value * $::dbu)}}]
}

# equal rectilinear polygons, whatever the first vertex and the direction
proc same_polygon {first second} {
  set count [expr {[llength $first] / 2}]
  if {[llength $second] != 2 * $count} {
    return 0
  }
  foreach candidate [list $second [concat {*}[lreverse [lmap {x y} $second {list $x $y}]]]] {
    for {set shift 0} {$shift < $count} {incr shift} {
      set turned [concat [lrange $candidate [expr {2 * $shift}] end] [lrange $candidate 0 [expr {2 * $shift - 1}]]]
      if {$turned eq $first} {
        return 1
      }
    }
  }
  return 0
}

# outline of the database
set die {}
set points [[$block getDieAreaPolygon] getPoints]
for {set index 0} {$index < [$points size]} {incr index} {
  set point [list [[$points get $index] getX] [[$points get $index] getY]]
  if {$point ne [lrange $die end-1 end] && ($index < [$points size] - 1 || $point ne [lrange $die 0 1])} {
    lappend die {*}$point
  }
}
set box [$block getDieArea]
if {[llength $die] < 12} {
  fail "the die of [file tail $database] has [expr {[llength $die] / 2}] vertices, so it is not the planned L"
}

# edges of the outline, named by where they lie
set edges {}
foreach {x0 y0} $die {x1 y1} [concat [lrange $die 2 end] [lrange $die 0 1]] {
  if {$x0 == $x1} {
    set name [expr {$x0 == [$box xMin] ? "west" : $x0 == [$box xMax] ? "east" : "notch vertical"}]
    lappend edges [list $name x $x0 [expr {min($y0, $y1)}] [expr {max($y0, $y1)}]]
  } else {
    set name [expr {$y0 == [$box yMin] ? "south" : $y0 == [$box yMax] ? "north" : "notch horizontal"}]
    lappend edges [list $name y $y0 [expr {min($x0, $x1)}] [expr {max($x0, $x1)}]]
  }
}

# The edge that a pin shape lies against: {layer xmin ymin xmax ymax}
proc side {shape} {
  lassign $shape layer xmin ymin xmax ymax
  foreach edge $::edges {
    lassign $edge name axis at low high
    if {$axis eq "x" && ($xmin == $at || $xmax == $at) && $ymin >= $low && $ymax <= $high} {
      return $name
    }
    if {$axis eq "y" && ($ymin == $at || $ymax == $at) && $xmin >= $low && $xmax <= $high} {
      return $name
    }
  }
  return "no"
}

proc where {side} {
  return [expr {$side eq "no" ? "against no edge" : "on the $side edge"}]
}

# macro, size and obstructions of the text
if {![string match "# written by *" [lindex [split $text \n] 0]]} {
  fail "the first line of [file tail $lef] does not name its generator"
}
if {![regexp {\nMACRO (\S+)\n(.*?)\nEND \1\n} $text -> macro body]} {
  puts "FAIL: check_lef: no MACRO in $lef"
  exit 1
}
if {$macro ne [$block getName]} {
  fail "the LEF holds macro $macro, the database block [$block getName]"
}
if {![regexp {\n\s*SIZE ([0-9.]+) BY ([0-9.]+) ;} $body -> width height]} {
  fail "no SIZE in the LEF"
} elseif {[units [list $width $height]] ne [list [$box dx] [$box dy]]} {
  fail "SIZE $width by $height differs from the die's bounding box [expr {[$box dx] / double($dbu)}] by [expr {[$box dy] / double($dbu)}]"
}
set obstructions [dict create]
if {![regexp {\n  OBS\n(.*?)\n  END\n} "$body\n" -> obstruction]} {
  fail "no obstruction in the LEF"
} else {
  regsub -all -line {#.*$} $obstruction "" obstruction
  set layer ""
  foreach statement [split $obstruction ";"] {
    set words [string trim $statement]
    switch -glob -- $words {
      "" {}
      "LAYER *" {set layer [lindex $words 1]}
      "POLYGON *" {dict lappend obstructions $layer [units [lrange $words 1 end]]}
      "RECT *" {
        lassign [units [lrange $words 1 end]] x0 y0 x1 y1
        dict lappend obstructions $layer [list $x0 $y0 $x1 $y0 $x1 $y1 $x0 $y1]
      }
      default {fail "unreadable obstruction statement: $words"}
    }
  }
}
foreach layer {met1 met2 met3 met4 OVERLAP} {
  if {![dict exists $obstructions $layer]} {
    fail "no obstruction on $layer"
  }
}
dict for {layer shapes} $obstructions {
  foreach shape $shapes {
    if {![same_polygon $die $shape]} {
      fail "the obstruction on $layer ([llength $shape] coordinates) is not the die's outline of [expr {[llength $die] / 2}] vertices"
    }
  }
}

# pins, read by the tool
read_lef -library $lef
set master [[ord::get_db] findMaster $macro]
if {$master eq "NULL"} {
  puts "FAIL: check_lef: read_lef gave no macro $macro"
  exit 1
}

# {layer xmin ymin xmax ymax} of every shape, from pins of the LEF (getGeometry)
# or of the database (getBoxes)
proc shapes {pins method} {
  set shapes {}
  foreach pin $pins {
    foreach shape [$pin $method] {
      lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return [lsort $shapes]
}

set database_pins [dict create]
foreach term [$block getBTerms] {
  dict set database_pins [$term getName] [list [$term getSigType] [$term getIoType] [shapes [$term getBPins] getBoxes]]
}
set lef_pins [dict create]
foreach term [$master getMTerms] {
  dict set lef_pins [$term getName] [list [$term getSigType] [$term getIoType] [shapes [$term getMPins] getGeometry]]
}
foreach name [dict keys $database_pins] {
  if {![dict exists $lef_pins $name]} {
    fail "$name: a port of the database, missing from the LEF"
  }
}
foreach name [dict keys $lef_pins] {
  if {![dict exists $database_pins $name]} {
    fail "$name: a pin of the LEF, no port of the database"
  }
}

set sides [dict create]
set supplies [dict create]
dict for {name expected} $database_pins {
  if {![dict exists $lef_pins $name]} continue
  lassign $expected use direction placed
  lassign [dict get $lef_pins $name] lef_use lef_direction drawn
  if {$lef_use ne $use || $lef_direction ne $direction} {
    fail "$name: $lef_use $lef_direction in the LEF, $use $direction in the database"
  }
  if {![llength $drawn]} {
    fail "$name: no shape in the LEF"
    continue
  }
  if {$use in {POWER GROUND}} {
    set layers [lsort -unique [lmap shape $placed {lindex $shape 0}]]
    if {[lsort -unique [lmap shape $drawn {lindex $shape 0}]] ne $layers} {
      fail "$name: on [lsort -unique [lmap shape $drawn {lindex $shape 0}]] in the LEF, on $layers in the database"
    } elseif {$drawn ne $placed} {
      fail "$name: [llength $drawn] shapes in the LEF differ from the database's [llength $placed]"
    }
    dict set supplies $name "[llength $placed] shapes on $layers"
    continue
  }
  if {[llength $placed] != 1 || [llength $drawn] != 1} {
    fail "$name: [llength $drawn] shapes in the LEF, [llength $placed] in the database, one expected"
    continue
  }
  set side [side [lindex $placed 0]]
  set lef_side [side [lindex $drawn 0]]
  if {$lef_side ne $side} {
    fail "$name: [where $lef_side] in the LEF, [where $side] in the database"
  } elseif {$side eq "no"} {
    fail "$name: against no edge of the outline"
  } elseif {[lindex $drawn 0 0] ne [lindex $placed 0 0]} {
    fail "$name: on [lindex $drawn 0 0] in the LEF, on [lindex $placed 0 0] in the database"
  } elseif {$drawn ne $placed} {
    fail "$name: at [lrange [lindex $drawn 0] 1 end] in the LEF, at [lrange [lindex $placed 0] 1 end] in the database"
  }
  dict lappend sides "$side edge" $name
}

puts "check_lef: [file tail $lef] against [file tail $database]"
puts [format "  %-24s %s" outline "[expr {[llength $die] / 2}] vertices, on [lsort [dict keys $obstructions]]"]
dict for {side names} $sides {
  puts [format "  %-24s %d pins, %s to %s" $side [llength $names] [lindex $names 0] [lindex $names end]]
}
dict for {name shapes} $supplies {
  puts [format "  %-24s %s" $name $shapes]
}
if {[llength $failures]} {
  puts "check_lef: FAIL, [llength $failures] differences"
  exit 1
}
puts "check_lef: pass"
