source flow/pcc/setup.tcl
set_thread_count 4

proc setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

set database [setting DATABASE $build/floorplan.odb]
set final [setting FINAL ""]
set flow_report [setting FLOW_REPORT $build/reports/utilization.txt]
set out [setting OUT $build/checks]
set report $out/utilization.txt
file mkdir $out

# The specification starts the floorplan at 45% on the L. The outline is
# sized from the synthesized netlist, so the start lands within a rounding
# step of it. Growth after that is reported, not judged.
set start_target 45.0
set start_tolerance 0.5

# agreement with the flow's own report, in percentage points
set tolerance 0.1

if {![file readable $database]} {
  puts "FAIL: check_utilization: cannot read $database"
  exit 1
}
read_db $database
set fault [setting FAULT ""]
if {$fault ne ""} {
  source $fault
}

set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
proc square_microns {width height} {
  return [expr {double($width) * $height / $::dbu / $::dbu}]
}

# utilization of a block: {core_l rows area count utilization density}
proc measure {block name} {
  # core of the L
  # The die is an L whose notch corner lies one core margin beyond the
  # core's, so the core's notch is the die's notch moved in by the margins.
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set notch_x ""
  set notch_y ""
  set points [[$block getDieAreaPolygon] getPoints]
  for {set i 0} {$i < [$points size]} {incr i} {
    set x [[$points get $i] getX]
    set y [[$points get $i] getY]
    if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} {
      set notch_x [expr {$x - ([$die xMax] - [$core xMax])}]
      set notch_y [expr {$y - ([$die yMax] - [$core yMax])}]
    }
  }
  if {$notch_x eq ""} {
    puts "FAIL: check_utilization: the die of $name has no notch, so it is not the planned L"
    exit 1
  }
  set core_l [expr {[square_microns [$core dx] [$core dy]]
                    - [square_microns [expr {[$core xMax] - $notch_x}] [expr {[$core yMax] - $notch_y}]]}]

  # cell areas by class
  set area [dict create cells 0.0 taps 0.0 macros 0.0 fill 0.0]
  set count [dict create cells 0 taps 0 macros 0 fill 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set kind [switch -glob -- [$master getType] {
      BLOCK* {string cat macros}
      CORE_WELLTAP {string cat taps}
      CORE_SPACER {string cat fill}
      default {string cat cells}
    }]
    dict set area $kind [expr {[dict get $area $kind] + [square_microns [$master getWidth] [$master getHeight]]}]
    dict incr count $kind
  }

  # rows of the logic region
  set rows 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set rows [expr {$rows + [square_microns [$box dx] [$box dy]]}]
  }

  # Fill and decap cells are left out, as the flow tools count them.
  set used [expr {[dict get $area cells] + [dict get $area taps] + [dict get $area macros]}]
  return [dict create core_l $core_l rows $rows row_count [llength [$block getRows]] area $area count $count \
    utilization [expr {100.0 * $used / $core_l}] \
    density [expr {100.0 * ([dict get $area cells] + [dict get $area taps]) / $rows}]]
}

set start [measure [ord::get_db_block] [file tail $database]]
set utilization [dict get $start utilization]
set density [dict get $start density]

# final database, reported beside the start
if {$final ne ""} {
  if {![file readable $final]} {
    puts "FAIL: check_utilization: cannot read $final"
    exit 1
  }
  set final_db [odb::dbDatabase_create]
  odb::read_db $final_db $final
  set grown [measure [[$final_db getChip] getBlock] [file tail $final]]
}

set failures {}
set handle [open $report w]
puts $handle "Utilization of [file tail $database]"
puts $handle "written by scripts/check_utilization.tcl"
puts $handle ""
puts $handle [format "%-30s %8s %14s" item count "area (um2)"]
puts $handle [format "%-30s %8s %14.0f" "core of the L" "" [dict get $start core_l]]
puts $handle [format "%-30s %8s %14.0f" "rows of the logic region" [dict get $start row_count] [dict get $start rows]]
foreach {kind label} {cells "standard cells" taps "tap cells" macros "SRAMs" fill "fill and decap (not counted)"} {
  puts $handle [format "%-30s %8d %14.0f" $label [dict get $start count $kind] [dict get $start area $kind]]
}
puts $handle ""
puts $handle [format "utilization on the L       %6.2f %%  (start, target %.0f %% within %.1f)" $utilization $start_target $start_tolerance]
puts $handle [format "logic region density       %6.2f %%  (cells and taps over the rows, not judged)" $density]
puts [format "FIGURE utilization_l_pct %.2f" $utilization]
puts [format "FIGURE logic_density_pct %.2f" $density]
if {$final ne ""} {
  puts $handle ""
  puts $handle "[file tail $final], not judged:"
  foreach {kind label} {cells "standard cells" taps "tap cells" macros "SRAMs" fill "fill and decap (not counted)"} {
    puts $handle [format "%-30s %8d %14.0f" $label [dict get $grown count $kind] [dict get $grown area $kind]]
  }
  puts $handle [format "utilization on the L       %6.2f %%  (final, grown by %.2f points)" \
    [dict get $grown utilization] [expr {[dict get $grown utilization] - $utilization}]]
  puts $handle [format "logic region density       %6.2f %%" [dict get $grown density]]
  puts [format "FIGURE utilization_final_l_pct %.2f" [dict get $grown utilization]]
}

if {abs($utilization - $start_target) > $start_tolerance} {
  lappend failures [format "utilization on the L is %.2f%% at the start, not within %.1f of %.0f%%" $utilization $start_tolerance $start_target]
}

# the flow's report
puts $handle ""
if {$flow_report eq ""} {
  puts $handle "The flow's report was not compared (FLOW_REPORT is empty)."
} elseif {![file readable $flow_report]} {
  lappend failures "cannot read the flow's report $flow_report"
} else {
  set text [read [set file [open $flow_report]]]
  close $file
  if {![regexp -line {^utilization on L\s+([\d.]+)\s*%} $text -> flow_utilization]
      || ![regexp -line {^logic row density\s+([\d.]+)\s*%} $text -> flow_density]} {
    lappend failures "no utilization or logic row density line in $flow_report"
  } else {
    puts $handle [format "%-26s %10s %10s" "compared with" "this check" "flow report"]
    puts $handle [format "%-26s %10.2f %10.1f" "utilization on the L (%)" $utilization $flow_utilization]
    puts $handle [format "%-26s %10.2f %10.1f" "logic region density (%)" $density $flow_density]
    puts $handle "flow report: $flow_report"
    # the flow rounds to 0.1 point
    foreach {label mine theirs} [list utilization $utilization $flow_utilization density $density $flow_density] {
      if {abs($mine - $theirs) > $tolerance + 0.05} {
        lappend failures [format "%s %.2f%% differs from %.1f%% in %s" $label $mine $theirs $flow_report]
      }
    }
  }
}

puts $handle ""
if {[llength $failures]} {
  puts $handle "Result: FAIL"
  foreach message $failures {
    puts $handle "  $message"
    puts "FAIL: $message"
  }
} else {
  puts $handle "Result: pass"
}
close $handle
puts "check_utilization: report in $report"
if {[llength $failures]} {
  exit 1
}
puts [format "check_utilization: %.2f%% on the L at the start, within %.1f of %.0f%%" $utilization $start_tolerance $start_target]
