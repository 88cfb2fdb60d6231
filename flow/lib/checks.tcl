namespace eval checks {
  proc write_text {path text} {
    set handle [open $path w]
    puts -nonewline $handle $text
    close $handle
  }

  # Read an SDC and stop on any object that it names but the design lacks.
  proc read_constraints {path report} {
    tee -variable log "read_sdc $path"
    write_text $report $log
    set misses [regexp -all -inline -line {^.*(not found|matched no|no objects).*$} $log]
    if {[llength $misses]} {
      error "constraints: $path names what the design lacks:\n[join $misses \n]"
    }
  }

  # Unconstrained endpoints, unclocked registers, loops and the like.
  # The asynchronous inputs may lack an input delay, since a bound alone
  # times them. Any other warning stops the flow.
  proc constrained {report asynchronous} {
    tee -variable log {check_setup -verbose}
    write_text $report $log
    set rest {}
    set listing 0
    foreach line [split $log \n] {
      if {[regexp {input ports missing set_input_delay} $line]} {
        set listing 1
        continue
      }
      if {$listing && [regexp {^\s+(\S+)$} $line -> port]} {
        if {$port ni $asynchronous} {
          lappend rest "input $port has no input delay"
        }
        continue
      }
      set listing 0
      if {[regexp {Warning|unconstrained|not clocked|loop} $line]} {
        lappend rest $line
      }
    }
    if {[llength $rest]} {
      error "constraints: check_setup is not clean, see $report:\n[join $rest \n]"
    }
  }

  proc macro_overlaps {macros} {
    set found {}
    set count [llength $macros]
    for {set i 0} {$i < $count} {incr i} {
      set box [[lindex $macros $i] getBBox]
      for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        set other [[lindex $macros $j] getBBox]
        if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax]
            && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
          lappend found "[[lindex $macros $i] getName] [[lindex $macros $j] getName]"
        }
      }
    }
    return $found
  }

  # Placed and fixed, inside the L, on the manufacturing grid, apart, upright.
  proc macros {orientations} {
    set block [ord::get_db_block]
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set macros [lmap inst [$block getInsts] {
      expr {[[$inst getMaster] isBlock] ? $inst : [continue]}
    }]
    set faults {}
    foreach inst $macros {
      set name [$inst getName]
      set box [$inst getBBox]
      if {[$inst getPlacementStatus] ne "FIRM"} {
        lappend faults "$name is [$inst getPlacementStatus], not FIRM"
      }
      if {[$inst getOrient] ni $orientations} {
        lappend faults "$name is [$inst getOrient]"
      }
      foreach value [list [$box xMin] [$box yMin]] {
        if {$value % $grid} {
          lappend faults "$name is off the manufacturing grid"
        }
      }
      if {![inside_core $box]} {
        lappend faults "$name leaves the core"
      }
    }
    foreach pair [macro_overlaps $macros] {
      lappend faults "overlap: $pair"
    }
    if {[llength $faults]} {
      error "macros:\n[join $faults \n]"
    }
    return [llength $macros]
  }

  proc inside_core {box} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax]
        || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
      return 0
    }
    foreach notch [notch_boxes] {
      if {[$box xMax] > [lindex $notch 0] && [$box yMax] > [lindex $notch 1]} {
        return 0
      }
    }
    return 1
  }

  # the inner corner of the core's notch, {x y} in database units; the die's
  # corner lies one core margin further out on both axes
  proc notch_boxes {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set core [$block getCoreArea]
    set points [[$block getDieAreaPolygon] getPoints]
    set corners {}
    for {set i 0} {$i < [$points size]} {incr i} {
      set point [$points get $i]
      set x [$point getX]
      set y [$point getY]
      if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} {
        lappend corners [list [expr {$x - ([$die xMax] - [$core xMax])}] [expr {$y - ([$die yMax] - [$core yMax])}]]
      }
    }
    return $corners
  }

  # Every supply pin of every instance is on a supply net.
  proc supplies {nets} {
    set block [ord::get_db_block]
    set open {}
    foreach inst [$block getInsts] {
      foreach term [$inst getITerms] {
        if {[[$term getMTerm] getSigType] ni {POWER GROUND}} continue
        set net [$term getNet]
        if {$net eq "NULL" || [$net getName] ni $nets} {
          lappend open "[$inst getName]/[[$term getMTerm] getName]"
        }
      }
    }
    if {[llength $open]} {
      error "supplies: [llength $open] pins off the grid, first [lrange $open 0 9]"
    }
    foreach net $nets {
      check_power_grid -net $net
    }
  }
}
