namespace eval tree {
  proc um {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
  }

  proc place_at {inst x y} {
    $inst setLocation [um $x] [um $y]
    $inst setPlacementStatus PLACED
  }

  # on the site and row orientation nearest a point in um, fixed for the
  # legaliser, which moves other cells out of the way
  proc place_fixed {inst x y} {
    set block [ord::get_db_block]
    set target_x [um $x]
    set target_y [um $y]
    set best ""
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {$target_x < [$box xMin] || $target_x > [$box xMax]} continue
      set distance [expr {abs([$box yMin] - $target_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $row
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "tree: no row under [$inst getName] at $x $y"
    }
    set box [$best getBBox]
    set site [[$best getSite] getWidth]
    set column [expr {round(($target_x - [$box xMin]) / double($site))}]
    set left [expr {[$box xMin] + $column * $site}]
    set width [[$inst getMaster] getWidth]

    # step east past taps and cells fixed before
    set taken {}
    foreach other [$block getInsts] {
      if {$other eq $inst || [$other getPlacementStatus] ni {FIRM LOCKED COVER}} continue
      set other_box [$other getBBox]
      if {[$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
        lappend taken [list [$other_box xMin] [$other_box xMax]]
      }
    }
    set moved 1
    while {$moved} {
      set moved 0
      foreach span $taken {
        lassign $span span_left span_right
        if {$left < $span_right && $left + $width > $span_left} {
          set left [expr {[$box xMin] + int(ceil(($span_right - [$box xMin]) / double($site))) * $site}]
          set moved 1
        }
      }
    }
    $inst setOrient [$best getOrient]
    $inst setLocation $left [$box yMin]
    $inst setPlacementStatus FIRM
  }

  proc location {inst} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }

  # centroid of the instances of a list of pins, in um
  proc centroid {terms} {
    set sum_x 0.0
    set sum_y 0.0
    foreach term $terms {
      lassign [location [$term getInst]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $terms]
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }

  # Loads of a net split by region. Each region's loads move to a new
  # buffer, driven from the net and placed at x y in um, so that it drives
  # the wire out to its region. boxes: {name x0 y0 x1 y1 ...} in um, the
  # first box that holds a load takes it. Returns the new nets.
  proc split_regions {net prefix master boxes x y} {
    set groups [dict create]
    foreach term [loads $net] {
      lassign [location [$term getInst]] load_x load_y
      foreach {name x0 y0 x1 y1} $boxes {
        if {$load_x >= $x0 && $load_x < $x1 && $load_y >= $y0 && $load_y < $y1} {
          dict lappend groups $name $term
          break
        }
      }
    }
    set nets {}
    set index 0
    dict for {name terms} $groups {
      set inst [add_buffer $master ${prefix}_$name $net [expr {$x + 15.0 * $index}] $y]
      incr index
      move_loads $terms [output_net $inst]
      lappend nets [output_net $inst]
      lassign [centroid $terms] centroid_x centroid_y
      puts [format "clock: %s drives %d loads around %.0f %.0f" [$inst getName] [llength $terms] $centroid_x $centroid_y]
    }
    return $nets
  }

  # A buffer of master that drives a new net from in_net. The loads stay
  # where they are.
  proc add_buffer {master name in_net x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set out_net [odb::dbNet_create $block ${name}_net]
    $out_net setSigType CLOCK
    [$inst findITerm A] connect $in_net
    [$inst findITerm X] connect $out_net
    place_at $inst $x $y
    return $inst
  }

  proc output_net {inst} {
    return [[$inst findITerm X] getNet]
  }

  proc move_loads {terms net} {
    foreach term $terms {
      $term disconnect
      $term connect $net
    }
  }

  proc loads {net} {
    return [lmap term [$net getITerms] {
      expr {[$term isOutputSignal] ? [continue] : $term}
    }]
  }

  proc driver {net} {
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        return $term
      }
    }
    return ""
  }

  # one delay cell after another on a net, driving the given loads
  proc insert_delay {master prefix net terms x y} {
    set count 0
    while {[[ord::get_db_block] findInst ${prefix}_$count] ne "NULL"} {
      incr count
    }
    set inst [add_buffer $master ${prefix}_$count $net $x $y]
    move_loads $terms [output_net $inst]
    return $inst
  }

  proc drives_registers {inst} {
    foreach term [loads [output_net $inst]] {
      if {[[$term getMTerm] getName] eq "CLK"} {
        return 1
      }
    }
    return 0
  }

  # the leaf buffer below root nearest to a point in um, and its distance;
  # with max_depth, the nearest buffer at most that many levels below root
  proc nearest_buffer {root x y {max_depth 0}} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set nearest ""
    set best 1e18
    set pending [list $root 1]
    while {[llength $pending]} {
      lassign $pending net depth
      set pending [lrange $pending 2 end]
      foreach term [loads $net] {
        set inst [$term getInst]
        if {![string match *clkbuf* [[$inst getMaster] getName]]} continue
        if {[string match clk_sram_* [$inst getName]]} continue
        lappend pending [output_net $inst] [expr {$depth + 1}]
        if {$max_depth ? $depth > $max_depth : ![drives_registers $inst]} continue
        lassign [$inst getLocation] inst_x inst_y
        set distance [expr {hypot($inst_x / double($dbu) - $x, $inst_y / double($dbu) - $y)}]
        if {$distance < $best} {
          set best $distance
          set nearest $inst
        }
      }
    }
    if {$nearest eq ""} {
      error "tree: no clock buffer below [$root getName]"
    }
    return [list $nearest $best]
  }

  proc pin_name {term} {
    return "[[$term getInst] getName]/[[$term getMTerm] getName]"
  }

  # register and macro clock pins below a net, through clock buffers and
  # clock gates
  proc sink_pins {root} {
    set pins {}
    set pending [list $root]
    while {[llength $pending]} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      foreach term [loads $net] {
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        if {[string match *clkbuf* $master]} {
          lappend pending [output_net $inst]
        } elseif {[string match *sdlclkp* $master]} {
          lappend pending [[$inst findITerm GCLK] getNet]
        } else {
          lappend pins [get_pins [pin_name $term]]
        }
      }
    }
    return $pins
  }

  # latest arrival of the rising clock edge at a pin, from the clock's edge
  proc arrival {pin} {
    # the path iterator reads arrivals only once the search has run
    sta::worst_slack_cmd max
    set latest ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} continue
      set edge [lindex [[get_clocks $clock] waveform] [expr {$mark eq "^" ? 0 : 1}]]
      set value [expr {([$path arrival] - $edge) * 1e9}]
      if {$latest eq "" || $value > $latest} {
        set latest $value
      }
    }
    $paths finish
    if {$latest eq ""} {
      error "tree: no clock arrival at [get_full_name $pin]"
    }
    return $latest
  }

  proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
      set total [expr {$total + [arrival $pin]}]
    }
    return [expr {$total / [llength $pins]}]
  }
}
