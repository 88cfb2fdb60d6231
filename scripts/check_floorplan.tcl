source flow/pcc/setup.tcl

read_db $::env(DATABASE)
if {[info exists ::env(FAULT)]} {
  source $::env(FAULT)
}

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL: $message"
}

proc pass {message} {
  puts "pass: $message"
}

proc microns {value} {
  return [expr {$value / $::dbu}]
}

# macros by column, against the planned band
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 8} {
  fail "expected 8 SRAMs, found [llength $macros]"
}
set width [microns [[[lindex $macros 0] getMaster] getWidth]]
set planned [lmap offset [list 0.0 [expr {$width + $column_gap}] \
    [expr {2 * $width + $column_gap + $spine_width}] \
    [expr {3 * $width + 2 * $column_gap + $spine_width}]] {
  expr {[microns [$core xMin]] + $offset}
}]
set spine_x [expr {round(([lindex $planned 1] + $width + $spine_width / 2) * $dbu)}]
set apb_x [expr {round(([lindex $planned 2] + $width + $column_gap / 2) * $dbu)}]

lassign $top_edge_window low high
set rows {}
foreach inst $macros {
  set box [$inst getBBox]
  set x [microns [$box xMin]]
  set distances [lmap column_x $planned {expr {abs($x - $column_x)}}]
  set column [lsearch $distances [tcl::mathfunc::min {*}$distances]]
  if {[lindex $distances $column] > 0.5} {
    fail [format "%s lies %.2f um off column %d" [$inst getName] [lindex $distances $column] [expr {$column + 1}]]
  }
  set expected [expr {$column < 2 ? "R0" : "MY"}]
  if {[$inst getOrient] ne $expected} {
    fail "[$inst getName] has orientation [$inst getOrient], column [expr {$column + 1}] needs $expected"
  }
  set top [microns [expr {[$box yMax] - [$core yMin]}]]
  set offset [expr {$top - floor($top / $grid_step) * $grid_step}]
  if {$offset < $low - 1e-6 || $offset > $high + 1e-6} {
    fail [format "%s top edge lies %.3f um above the 6.9 um grid, outside %.1f to %.1f" [$inst getName] $offset $low $high]
  }
  lappend rows [$box yMin]
}
set rows [lsort -integer -unique $rows]
if {[llength $rows] != 2} {
  fail "SRAMs stand in [llength $rows] rows, not two"
} elseif {abs([microns [expr {[lindex $rows 1] - [lindex $rows 0]}]] - $row_pitch) > 0.01} {
  fail "row pitch is [microns [expr {[lindex $rows 1] - [lindex $rows 0]}]] um, planned $row_pitch"
}
if {![llength $failures]} {
  pass "SRAM band: columns, orientation, row pitch and top edges on the 6.9 um grid"
}

# utilization on the L
source flow/lib/reports.tcl
file mkdir $build/reports
set used [reports::utilization $build/reports/check_utilization.txt]
set ceiling [expr {$utilization + 0.04}]
if {$used < $utilization - 0.01 || $used > $ceiling} {
  fail [format "utilization on the L is %.1f%%, allowed %.0f%% to %.0f%%" [expr {100 * $used}] [expr {100 * ($utilization - 0.01)}] [expr {100 * $ceiling}]]
} else {
  pass [format "utilization on the L %.1f%%" [expr {100 * $used}]]
}

# keep-outs: halos, notch, channel blockages
set halo [expr {round($sram_halo * $dbu)}]
set notch [lindex [checks::notch_boxes] 0]
set intruders 0
set outside 0
set unplaced 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo
        && [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      incr intruders
      break
    }
  }
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    incr unplaced
  } elseif {![checks::inside_core $box]} {
    incr outside
  }
}
if {$intruders} {
  fail "$intruders cells inside an SRAM halo of $sram_halo um"
}
if {$outside} {
  fail "$outside cells outside the core of the L"
}
if {$unplaced} {
  fail "$unplaced cells not placed"
}
set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft
  }
}
if {$soft < 3} {
  fail "$soft soft blockages, the three vertical channels need one each"
}
if {!$intruders && !$outside && !$unplaced && $soft >= 3} {
  pass "keep-outs: halos clear, notch empty, $soft soft blockages"
}

# pin sides
set notch_x [lindex $notch 0]
set notch_y [lindex $notch 1]
set die_notch_x [expr {$notch_x + [$die xMax] - [$core xMax]}]
set die_notch_y [expr {$notch_y + [$die yMax] - [$core yMax]}]
set near [expr {round(200.0 * $dbu)}]
set misplaced {}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  set name [$term getName]
  set box [$term getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  switch -glob $name {
    smp_* {set ok [expr {[$box xMin] == [$die xMin]}]}
    res_* - clk_smp {set ok [expr {[$box xMax] == $die_notch_x && $y > $die_notch_y}]}
    status* - clk_sym_out {set ok [expr {[$box yMax] == $die_notch_y && $x > $die_notch_x}]}
    p* {set ok [expr {[$box yMin] == [$die yMin] && abs($x - $apb_x) < $near}]}
    default {set ok [expr {[$box yMin] == [$die yMin] && abs($x - $spine_x) < $near}]}
  }
  if {!$ok} {
    lappend misplaced $name
  }
}
if {[llength $misplaced]} {
  fail "[llength $misplaced] pins off their edge: [lrange $misplaced 0 9]"
} else {
  pass "pins on their edges"
}

# scan flops
set plain {}
set scan 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match *__sdf* $master]} {
    incr scan
  } elseif {[string match *__df* $master]} {
    lappend plain [$inst getName]
  }
}
if {[llength $plain] != 2 || [llength [lsearch -all -glob $plain *div_count*]] != 2} {
  fail "[llength $plain] plain flops, only the two divider flops may stay plain: [lrange $plain 0 9]"
} else {
  pass "$scan scan flops, divider flops plain"
}
puts "not judged: chain order and lockup latches, since the chains are stitched after the clock tree"

# routing layers
set top_signal [lindex [stage::layer_list $signal_layers] end]
if {$top_signal ne "met4"} {
  fail "signal routing reaches $top_signal, the specification's top layer is met4"
}
set tech [[ord::get_db] getTech]
set ceiling [[$tech findLayer met4] getRoutingLevel]
set high {}
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach shape [$pin getBoxes] {
      set level [[$shape getTechLayer] getRoutingLevel]
      if {[$term getSigType] in {POWER GROUND}} {
        if {[[$shape getTechLayer] getName] ne "met5"} {
          lappend high "[$term getName] on [[$shape getTechLayer] getName]"
        }
      } elseif {$level > $ceiling} {
        lappend high "[$term getName] on [[$shape getTechLayer] getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    if {[$shape isVia]} continue
    if {[[$shape getTechLayer] getRoutingLevel] > $ceiling} {
      lappend high "[$net getName] wired on [[$shape getTechLayer] getName]"
      break
    }
  }
}
if {[llength $high]} {
  fail "layers: [lrange $high 0 9]"
} else {
  pass "signals on met1 to met4, supply pins on met5"
}

if {[llength $failures]} {
  error "check_floorplan: [llength $failures] failures"
}
puts "check_floorplan: all items pass"
