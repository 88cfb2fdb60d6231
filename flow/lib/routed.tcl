# Repeaters on the routed path
# Design repair spaces repeaters on a Steiner tree that runs straight across
# the SRAMs, but the routes go round them through the channels and the
# spine. After the route stage of run route 5, 147 nets with slew misses at
# ss were routed 1.5 to 5 times their pins' spread: gen_bank[2].u_sram/
# net35956 runs 1,727 um from a repeater in the row channel to a gate above
# the band 488 um away, with 1.89 ns at its load. After one ECO round that
# made every such driver a clkbuf_16, 212 nets still missed, 136 of them
# with a routed path over 700 um. For each net with a slew miss on the
# extraction whose routed path from the driver to a load is longer than
# max_path um, repeaters are put on that path every step um or less, each
# driving the loads beyond it, so that the new pieces follow the channels.

# segments of a routed net: list of {x1 y1 x2 y2} in dbu, vias left out
proc wire_segments {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return {} }
  set dec [odb::dbWireDecoder]
  $dec begin $wire
  set segments {}
  set prev {}
  while 1 {
    set op [$dec next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set pt [lrange [$dec getPoint] 0 1]
      if {[llength $prev] && $prev ne $pt} {
        lappend segments [concat $prev $pt]
      }
      set prev $pt
    } elseif {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set prev {}
    }
  }
  return $segments
}

# graph of the segments with every end point as a node, split where an end
# point lies on another segment
proc wire_graph {segments} {
  set points {}
  foreach s $segments {
    lassign $s x1 y1 x2 y2
    dict set points "$x1 $y1" 1
    dict set points "$x2 $y2" 1
  }
  set adjacency {}
  foreach s $segments {
    lassign $s x1 y1 x2 y2
    # points on this segment, in order
    set on {}
    dict for {p _} $points {
      lassign $p x y
      if {$x1 == $x2 && $x == $x1 && $y >= min($y1,$y2) && $y <= max($y1,$y2)} {
        lappend on [list $y $p]
      } elseif {$y1 == $y2 && $y == $y1 && $x >= min($x1,$x2) && $x <= max($x1,$x2)} {
        lappend on [list $x $p]
      }
    }
    set on [lsort -integer -index 0 $on]
    for {set i 1} {$i < [llength $on]} {incr i} {
      set a [lindex $on [expr {$i - 1}] 1]
      set b [lindex $on $i 1]
      set d [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
      dict lappend adjacency $a [list $b $d]
      dict lappend adjacency $b [list $a $d]
    }
  }
  return $adjacency
}

proc nearest_node {adjacency x y} {
  set best {}
  set best_d 1e18
  dict for {p _} $adjacency {
    set d [expr {abs([lindex $p 0] - $x) + abs([lindex $p 1] - $y)}]
    if {$d < $best_d} {
      set best_d $d
      set best $p
    }
  }
  return [list $best $best_d]
}

# shortest distances and predecessors from a node
proc wire_distances {adjacency source} {
  set dist [dict create $source 0]
  set pred {}
  set open [list [list 0 $source]]
  while {[llength $open]} {
    set open [lsort -real -index 0 $open]
    lassign [lindex $open 0] d p
    set open [lrange $open 1 end]
    if {$d > [dict get $dist $p]} continue
    foreach edge [dict get $adjacency $p] {
      lassign $edge q w
      set nd [expr {$d + $w}]
      if {![dict exists $dist $q] || $nd < [dict get $dist $q]} {
        dict set dist $q $nd
        dict set pred $q $p
        lappend open [list $nd $q]
      }
    }
  }
  return [list $dist $pred]
}

# Pieces of a routed net can meet only inside a pin's shapes (an li1 stub
# and a met1 wire on one input), so the nodes within each pin's box are
# joined.
proc join_pin_nodes {adjacency net margin} {
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set inside {}
    dict for {p _} $adjacency {
      lassign $p x y
      if {$x >= [$box xMin] - $margin && $x <= [$box xMax] + $margin && $y >= [$box yMin] - $margin && $y <= [$box yMax] + $margin} {
        lappend inside $p
      }
    }
    set first [lindex $inside 0]
    foreach p [lrange $inside 1 end] {
      set d [expr {abs([lindex $p 0] - [lindex $first 0]) + abs([lindex $p 1] - [lindex $first 1])}]
      dict lappend adjacency $first [list $p $d]
      dict lappend adjacency $p [list $first $d]
    }
  }
  return $adjacency
}

proc iterm_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the point at distance along the path from source to target
proc point_on_path {pred dist target along} {
  set p $target
  while {[dict exists $pred $p]} {
    set q [dict get $pred $p]
    set dq [dict get $dist $q]
    if {$dq <= $along} {
      # between q and p
      set t [expr {$along - $dq}]
      lassign $q x1 y1
      lassign $p x2 y2
      set x [expr {$x1 + ($x2 > $x1 ? 1 : ($x2 < $x1 ? -1 : 0)) * $t}]
      set y [expr {$y1 + ($y2 > $y1 ? 1 : ($y2 < $y1 ? -1 : 0)) * $t}]
      return [list $x $y]
    }
    set p $q
  }
  return $p
}

# Clock nets are skipped unless clock is 1, and name is the prefix of the
# new repeaters and nets.
proc route_repeaters {block nets max_path step cell {clock 0} {name path_repeater}} {
  set dbu [[$block getTech] getDbUnitsPerMicron]
  set inserted 0
  set count 0
  foreach net $nets {
    # Clock nets belong to the clock stage. In run sign 8 repeaters on
    # gen_bank[3]'s clk1 line put its pin at 4.07 ns against 3.05 ns for
    # gen_bank[7] (clk_half skew 1.025 ns).
    if {[$net getSigType] eq "CLOCK" && !$clock} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} continue
    set segments [wire_segments $net]
    if {![llength $segments]} continue
    set adjacency [join_pin_nodes [wire_graph $segments] $net [expr {$dbu / 2}]]
    lassign [nearest_node $adjacency {*}[iterm_center $driver]] source off
    if {$off > 5 * $dbu} continue
    lassign [wire_distances $adjacency $source] dist pred
    # loads with their path length
    set loads {}
    set far ""
    set far_d 0
    # Antenna diodes go with the piece that holds them, so that the
    # driver's piece does not still run to the far end.
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver || ![$iterm isInputSignal]} continue
      lassign [nearest_node $adjacency {*}[iterm_center $iterm]] node off
      if {$off > 5 * $dbu || ![dict exists $dist $node]} continue
      set d [dict get $dist $node]
      lappend loads [list $iterm $d]
      if {[string match *__diode* [[[$iterm getInst] getMaster] getName]]} continue
      if {$d > $far_d} {
        set far_d $d
        set far $node
      }
    }
    if {$far_d < $max_path * $dbu} continue
    incr count
    set pieces [expr {int(ceil(double($far_d) / ($step * $dbu)))}]
    set piece [expr {double($far_d) / $pieces}]
    for {set k 1} {$k < $pieces} {incr k} {
      set along [expr {$k * $piece}]
      lassign [point_on_path $pred $dist $far $along] x y
      set pins {}
      foreach load $loads {
        lassign $load iterm d
        if {$d > $along} {
          lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
      }
      if {![llength $pins]} continue
      insert_buffer -buffer_cell $cell -buffer_name $name -net_name ${name}_net -load_pins $pins -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      incr inserted
    }
  }
  return [list $count $inserted]
}

# nets with a pin over the slew limit on the present parasitics
proc slew_violator_nets {report} {
  report_check_types -max_slew -violators > $report
  set fh [open $report]
  set nets {}
  while {[gets $fh line] >= 0} {
    if {[regexp {^(\S+/\S+)\s+[0-9.]+\s+[0-9.]+\s+\S+\s+\(VIOLATED\)} $line -> pin]} {
      set p [get_pins -quiet $pin]
      if {$p eq ""} continue
      set n [get_nets -quiet -of_objects $p]
      if {$n eq ""} continue
      dict set nets [sta::sta_to_db_net $n] 1
    }
  }
  close $fh
  return [dict keys $nets]
}

# Wires ending on a pin at a routing tile's edge
# Detailed routing splits every wire where it crosses the edge of a tile
# of its workers, which lie on the global-route grid. Where such an end lies
# on a pin shape of its own net away from the pin's access point (a met1
# wire along a flop's RESET_B bar), the next incremental run gives that
# pin to the tile beyond the edge, which holds none of its access points,
# and stops (DRT-1231, eco 15). These wires are removed, and their nets are
# routed again on their guides.
proc pin_edge_wires {block} {
  set grid [$block getGCellGrid]
  set lines_x [dict create]
  set lines_y [dict create]
  foreach x [$grid getGridX] { dict set lines_x $x 1 }
  foreach y [$grid getGridY] { dict set lines_y $y 1 }
  set removed 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set ends {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while 1 {
      set op [$decoder next]
      if {$op == $odb::dbWireDecoder_END_DECODE} break
      if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
        lassign [$decoder getPoint] x y
        if {[dict exists $lines_x $x] || [dict exists $lines_y $y]} {
          lappend ends [list [[$decoder getLayer] getName] $x $y]
        }
      }
    }
    if {![llength $ends] || ![pin_edge_hit $net $ends]} continue
    odb::dbWire_destroy $wire
    incr removed
  }
  puts "routed: $removed nets with a wire end on a pin at a tile edge, routed again"
}

# whether one of the ends lies on a pin shape of the net, off its access point
proc pin_edge_hit {net ends} {
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set inst [$iterm getInst]
    lassign [$inst getLocation] origin_x origin_y
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set orient [$inst getOrient]
    set access {}
    foreach point [$iterm getPrefAccessPoints] {
      lassign [$point getPoint] x y
      lappend access [list [expr {$x + $origin_x}] [expr {$y + $origin_y}]]
    }
    foreach end $ends {
      lassign $end layer x y
      if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} continue
      if {[list $x $y] in $access} continue
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
          if {[[$shape getTechLayer] getName] ne $layer} continue
          lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x0 y0 x1 y1
          switch $orient {
            MX { lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1 }
            MY { lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1 }
            R180 { lassign [list [expr {$width - $x1}] [expr {$width - $x0}] [expr {$height - $y1}] [expr {$height - $y0}]] x0 x1 y0 y1 }
          }
          if {$x >= $x0 + $origin_x && $x <= $x1 + $origin_x && $y >= $y0 + $origin_y && $y <= $y1 + $origin_y} {
            return 1
          }
        }
      }
    }
  }
  return 0
}

# Clock cells stay where the clock stage put them.
proc clock_cell {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# pins of each signal net, to find the nets that the repair changed
proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

proc cell_states {block} {
  set states {}
  foreach inst [$block getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
  }
  return $states
}

# wires of changed nets
# Returns the number of cells moved or resized and of nets to route again.
proc route_changes {block pins_before cells_before congestion_report} {
  set pins_after [net_pins $block]
  set moved {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} continue
    lassign [dict get $cells_before $name] master location
    if {[[$inst getMaster] getName] ne $master || [$inst getLocation] ne $location} {
      dict set moved $name 1
    }
  }
  # The incremental global route knows only the nets that have guides when
  # it starts. Each new net is therefore made again inside the session (in
  # run sign 3 the 645 nets of new repeaters were left without any route),
  # and each changed net is disconnected from one pin and connected again.
  # The wires of changed nets are removed.
  global_route -start_incremental
  set rerouted 0
  dict for {name names} $pins_after {
    if {![dict exists $pins_before $name]} {
      set net [$block findNet $name]
      set iterms [$net getITerms]
      set bterms [$net getBTerms]
      set type [$net getSigType]
      foreach term [concat $iterms $bterms] {
        $term disconnect
      }
      odb::dbNet_destroy $net
      set net [odb::dbNet_create $block $name]
      $net setSigType $type
      foreach term [concat $iterms $bterms] {
        $term connect $net
      }
      incr rerouted
      continue
    }
    set changed [expr {[dict get $pins_before $name] ne $names}]
    if {!$changed} {
      foreach pin $names {
        if {[dict exists $moved [file dirname $pin]]} {
          set changed 1
          break
        }
      }
    }
    if {!$changed} continue
    set net [$block findNet $name]
    set iterm [lindex [$net getITerms] 0]
    if {$iterm ne ""} {
      $iterm disconnect
      $iterm connect $net
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
  # Nets of pins on which an earlier run of this session found no access
  # point (flow/route_retry.sh) are routed again with the changed ones.
  if {[info exists ::env(REROUTE_PINS)]} {
    foreach pin [split [string trim $::env(REROUTE_PINS)]] {
      if {$pin eq ""} continue
      set inst [$block findInst [file dirname $pin]]
      set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [file tail $pin]]}]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "route_changes: no net on the pin $pin"
      }
      set net [$iterm getNet]
      $iterm disconnect
      $iterm connect $net
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      puts "route_changes: [$net getName] of $pin routed again"
      incr rerouted
    }
  }
  global_route -end_incremental -allow_congestion -congestion_report_file $congestion_report
  return [list [dict size $moved] $rerouted]
}

# placement of new and resized cells; every other cell is locked, so its
# wires stay valid
proc place_changed_cells {block cells_before views} {
  set locked {}
  dict for {name state} $cells_before {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    lassign $state master location status
    if {$status ne "PLACED" || [[$inst getMaster] getName] ne $master} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  source $views/npc_padding.tcl
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  stage::connect_supplies
  checks::supplies {VDD VSS}
}

# Routes the changed nets, then repairs antennas as the ECO's last round
# does, and stops on any net left without wires.
proc route_and_check {block pins_before cells_before reports label} {
  lassign [route_changes $block $pins_before $cells_before $reports/congestion_$label.rpt] moved rerouted
  puts "$label: $moved cells moved or resized, $rerouted nets to route again"
  pin_edge_wires $block
  detailed_route -output_drc $reports/${label}_drc.rpt -verbose 1

  set round 0
  while {[set count [check_antennas -report_file $reports/antenna_${label}_$round.txt]] > 0 && $round < 3} {
    puts "$label: antenna round $round, $count nets"
    repair_antennas -allow_congestion
    stage::connect_supplies
    pin_edge_wires $block
    detailed_route -output_drc $reports/${label}_drc_$round.rpt -verbose 1
    incr round
  }
  puts "$label: antenna check after $round rounds, $count nets"

  set unrouted {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend unrouted [$net getName]
    }
  }
  if {[llength $unrouted]} {
    puts "$label: [llength $unrouted] nets without wires: [lrange $unrouted 0 9]"
    exit 1
  }
}
