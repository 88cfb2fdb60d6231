namespace eval scan {
  # The divider flops feed the test muxes' divided inputs (A0). test_mode
  # bypasses them, so they stay plain flops off the chains.
  proc divider_flops {} {
    set block [ord::get_db_block]
    set names {}
    foreach mux [get_cells -filter "ref_name =~ sky130_fd_sc_hd__mux2_*" {*u_half_mux/u_cell *u_sym_mux/u_cell}] {
      set term [[sta::sta_to_db_inst $mux] findITerm A0]
      lappend names [driving_flop $term]
    }
    set names [lsort -unique $names]
    if {[llength $names] != 2} {
      error "scan: expected the two divider flops, found [llength $names]: $names"
    }
    return $names
  }

  # the flop behind an input pin, through single-input cells only
  proc driving_flop {term} {
    for {set depth 0} {$depth < 4} {incr depth} {
      set driver ""
      foreach candidate [[$term getNet] getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver $candidate
        }
      }
      if {$driver eq ""} break
      set inst [$driver getInst]
      if {[string match *__df* [[$inst getMaster] getName]]} {
        return [$inst getName]
      }
      set inputs [lmap candidate [$inst getITerms] {
        expr {[$candidate isInputSignal] ? $candidate : [continue]}
      }]
      if {[llength $inputs] != 1} break
      set term [lindex $inputs 0]
    }
    error "scan: no divider flop behind [[$term getInst] getName]"
  }

  # Every other flop becomes its scan twin, enable on scan_en and scan data
  # from its own output until the chains are stitched.
  proc swap_flops {enable_port} {
    set block [ord::get_db_block]
    set keep [divider_flops]
    set enable [$block findNet $enable_port]
    set swapped 0
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {![string match *__df* $master]} continue
      if {[$inst getName] in $keep} continue
      set twin [kit::scan_twin $master]
      if {$twin eq ""} {
        error "scan: [$inst getName] ($master) has no scan twin"
      }
      # A new instance replaces the old one under its name, since the twin has
      # two pins more than the flop and replace_cell swaps like for like.
      set name [$inst getName]
      set pins {}
      foreach term [$inst getITerms] {
        if {[$term getNet] ne "NULL"} {
          dict set pins [[$term getMTerm] getName] [$term getNet]
        }
      }
      odb::dbInst_destroy $inst
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $twin] $name]
      dict for {pin net} $pins {
        [$inst findITerm $pin] connect $net
      }
      [$inst findITerm SCE] connect $enable
      [$inst findITerm SCD] connect [dict get $pins Q]
      incr swapped
    }
    puts "scan: $swapped flops swapped, divider flops kept: $keep"
    return $swapped
  }
}

namespace eval scan {
  variable lockup_master sky130_fd_sc_hd__dlxtn_1
  variable port_buffer sky130_fd_sc_hd__buf_2

  # The clock that reaches a flop, named by its source: a clock port, or a
  # test mux for the divided clocks. Clock gates and buffers are looked
  # through, so a gated branch belongs to its parent clock.
  proc clock_source {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
      foreach bterm [$net getBTerms] {
        return [$bterm getName]
      }
      set driver ""
      foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
          set driver $term
        }
      }
      if {$driver eq ""} break
      set source [$driver getInst]
      set name [$source getName]
      if {[string match *u_half_mux* $name]} {
        return clk_half
      }
      if {[string match *u_sym_mux* $name]} {
        return clk_sym
      }
      set master [[$source getMaster] getName]
      if {[string match *clkp* $master]} {
        set net [[$source findITerm CLK] getNet]
      } elseif {[regexp {__(clk)?buf} $master]} {
        set net [[$source findITerm A] getNet]
      } else {
        break
      }
    }
    error "scan: no clock source found for [$inst getName]"
  }

  proc is_first_stage {inst} {
    return [regexp {(^|/)(meta|rst_meta_n)(\\?\[\d+\\?\])?_reg$} [$inst getName]]
  }

  # Flops in strips of rows, each strip walked in the opposite direction to
  # the one below it.
  proc serpentine {insts strip} {
    set keyed {}
    foreach inst $insts {
      lassign [$inst getLocation] x y
      set band [expr {int($y / $strip)}]
      set along [expr {$band % 2 ? -$x : $x}]
      lappend keyed [list $band $along $inst]
    }
    set sorted [lsort -integer -index 1 $keyed]
    set sorted [lsort -integer -index 0 $sorted]
    return [lmap entry $sorted {lindex $entry 2}]
  }

  proc new_net {block name} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $name]
    }
    return $net
  }

  proc place_beside {inst anchor} {
    lassign [$anchor getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }

  # A buffer beside an input pin takes over every load of the port's net. The
  # new net is returned.
  proc input_buffer {block port name} {
    variable port_buffer
    set bterm [$block findBTerm $port]
    set port_net [$bterm getNet]
    set loads [$port_net getITerms]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] $name]
    set net [odb::dbNet_create $block ${name}_net]
    foreach term $loads {
      $term disconnect
      $term connect $net
    }
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm X] connect $net
    set box [$bterm getBBox]
    $buffer setLocation [$box xMin] [$box yMax]
    $buffer setPlacementStatus PLACED
    return $net
  }

  # Cut the shared tie net of the scan outputs, give each output its own net,
  # and return that net.
  proc free_output {block port} {
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
        $term disconnect
        if {[string match *conb* [[$driver getMaster] getName]]} {
          set used 0
          foreach other [$driver getITerms] {
            if {[$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "SIGNAL"} {
              set used 1
            }
          }
          if {!$used} {
            odb::dbInst_destroy $driver
          }
        }
      }
    }
    if {[$net getName] ne $port} {
      $bterm disconnect
      set net [new_net $block $port]
      $bterm connect $net
    }
    return $net
  }

  # Stitch every scan flop into count chains, cut from one list: the clocks
  # one after another, each walked in serpentine order. A lockup latch, open
  # while the launching clock is low, joins two flops of different clocks.
  proc stitch {count in_pattern out_pattern order strip report} {
    variable lockup_master
    variable port_buffer
    set block [ord::get_db_block]
    set db [ord::get_db]

    set by_clock [dict create]
    foreach inst [$block getInsts] {
      if {[$inst findITerm SCD] eq "NULL"} continue
      dict lappend by_clock [clock_source $inst] $inst
    }
    foreach clock [dict keys $by_clock] {
      if {$clock ni $order} {
        error "scan: flops on clock $clock, which the chain order does not name"
      }
    }
    # A lockup latch follows the last flop of a clock, which therefore must
    # not be a synchronizer's first stage either (sign 20 ended clk_tx on the
    # first stage of its reset synchronizer once clock gates had moved the
    # flops).
    set flops {}
    foreach clock $order {
      if {![dict exists $by_clock $clock]} continue
      set group [serpentine [dict get $by_clock $clock] $strip]
      set last [expr {[llength $group] - 1}]
      set swap $last
      while {$swap >= 0 && [is_first_stage [lindex $group $swap]]} {
        incr swap -1
      }
      if {$swap >= 0 && $swap != $last} {
        set kept [lindex $group $swap]
        lset group $swap [lindex $group $last]
        lset group $last $kept
      }
      lappend flops {*}$group
    }
    set total [llength $flops]
    set handle [open $report w]
    puts $handle [format "%d scan flops in %d chains" $total $count]

    # every scan output leaves the shared tie net first
    for {set chain 0} {$chain < $count} {incr chain} {
      free_output $block [string map [list %d $chain] $out_pattern]
    }

    set lockups 0
    set start 0
    for {set chain 0} {$chain < $count} {incr chain} {
      set end [expr {($chain + 1) * $total / $count}]
      set members [lrange $flops $start [expr {$end - 1}]]
      set start $end

      # a chain must not end on a synchronizer's first stage
      set last [expr {[llength $members] - 1}]
      set swap $last
      while {$swap >= 0 && [is_first_stage [lindex $members $swap]]} {
        incr swap -1
      }
      if {$swap < 0} {
        error "scan: chain $chain holds only synchronizer first stages"
      }
      if {$swap != $last} {
        set kept [lindex $members $swap]
        lset members $swap [lindex $members $last]
        lset members $last $kept
      }

      # scan input port through a buffer
      set previous_net [input_buffer $block [string map [list %d $chain] $in_pattern] scan_in_buffer_$chain]

      set previous_clock ""
      set previous ""
      set clocks {}
      foreach inst $members {
        set clock [clock_source $inst]
        if {$previous_clock ne "" && $clock ne $previous_clock} {
          set latch [odb::dbInst_create $block [$db findMaster $lockup_master] scan_lockup_${chain}_$lockups]
          [$latch findITerm D] connect $previous_net
          [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
          set previous_net [odb::dbNet_create $block scan_lockup_net_${chain}_$lockups]
          [$latch findITerm Q] connect $previous_net
          place_beside $latch $previous
          incr lockups
        }
        if {$clock ne $previous_clock} {
          lappend clocks $clock
        }
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $previous_net
        set previous_net [[$inst findITerm Q] getNet]
        set previous $inst
        set previous_clock $clock
      }

      # The scan output joins the last flop's net. The port buffer comes later.
      set bterm [$block findBTerm [string map [list %d $chain] $out_pattern]]
      set unused [$bterm getNet]
      $bterm disconnect
      $bterm connect $previous_net
      if {[llength [$unused getITerms]] == 0 && [llength [$unused getBTerms]] == 0} {
        odb::dbNet_destroy $unused
      }

      puts $handle [format "chain %d: %d flops, clocks %s, first %s, last %s" $chain [llength $members] \
        [join $clocks " > "] [[lindex $members 0] getName] [[lindex $members end] getName]]
    }
    puts $handle "$lockups lockup latches"
    close $handle
    puts "scan: $total flops in $count chains, $lockups lockup latches"
    return $lockups
  }
}
