source flow/pcc/setup.tcl
source flow/lib/reports.tcl
source flow/lib/routed.tcl

# Each repair round runs in a session of its own. In one session, the
# second round's setup repair stopped on signal 11 after the first round's
# incremental routing.
set round $::env(ECO_ROUND)
set source $build/$::env(ECO_SOURCE).odb
set target $build/$::env(ECO_TARGET).odb
set last_round [expr {$::env(ECO_LAST) eq "1"}]

stage::open $source $views ss
set reports $build/reports
stage::wire_model $signal_layers $clock_layers 1
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set ::clock_tree_built 1
checks::read_constraints $sdc $reports/sdc_read_eco.txt
unset_case_analysis [get_ports scan_en]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Extraction runs in a session of its own. In this session it left
# diagonal pieces on wires into the SRAM pins, on which detailed routing
# then stopped (DRT-1010).
proc extracted_timing {name database} {
  set spef $::build/eco_$name.spef
  exec env DATABASE=$database CORNER=ss SPEF=$spef openroad -no_init -threads 4 -exit \
    -log $::build/logs/extract_eco_$name.log flow/pcc/extract.tcl > /dev/null
  read_spef $spef
  reports::timing $::reports/timing_eco_$name.txt
  puts [format "eco: %s, setup %.3f ns, tns %.3f ns, slew pins %d, capacitance pins %d" $name \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# Test-mode nets are hidden from the resizer by the SDC's case analysis, so
# design repair runs with it lifted (as in the route stage).
proc design_repair {slew_margin cap_margin} {
  unset_case_analysis [get_ports test_mode]
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  set_case_analysis 0 [get_ports test_mode]
}

# A repeater of the kind repair_design strings behind an inherently slow
# cell: a clkbuf_1 whose driver or only load is another one.
proc chained_repeater {inst} {
  set repeater {inst {expr {[regexp {wire[0-9]+$} [$inst getName]] && [[$inst getMaster] getName] eq "sky130_fd_sc_hd__clkbuf_1"}}}
  if {![apply $repeater $inst]} {
    return 0
  }
  foreach iterm [concat [[[$inst findITerm A] getNet] getITerms] [[[$inst findITerm X] getNet] getITerms]] {
    set other [$iterm getInst]
    if {$other ne $inst && [apply $repeater $other]} {
      return 1
    }
  }
  return 0
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# the chained repeater that the output of inst drives, or ""
proc chain_next {inst} {
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    set other [$iterm getInst]
    if {$other ne $inst && ![$iterm isOutputSignal] && [chained_repeater $other]} {
      return $other
    }
  }
  return ""
}

# Buffers behind a tie cell. The resizer leaves nets without timing alone,
# and a buffer fed by a constant drives none, but sign-off still judges the
# slew at its loads: in run sign 7 a buf_1 behind a ROM's tie cell
# (u_interp/_12139_) drove ten loads and a second buf_1 at 1.32 ns, and the
# ten gates behind them read up to 0.54 ns. Each buffer whose input is a
# tie cell, or another such buffer, is given a buf_4.
proc tie_buffers {block} {
  set found {}
  set nets {}
  foreach inst [$block getInsts] {
    if {[string match *__conb_* [[$inst getMaster] getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend nets [$iterm getNet]
        }
      }
    }
  }
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {__(buf|clkbuf)_[0-9]+$} [[$inst getMaster] getName]]} continue
      if {[lsearch -exact $found $inst] >= 0} continue
      lappend found $inst
      set out [[$inst findITerm X] getNet]
      if {$out ne "NULL"} {
        lappend nets $out
      }
    }
  }
  return $found
}

# repair on the extracted wires
# The route stage repairs on the placement estimate, because the global
# route keeps a few tiles over capacity at the spine's mouth. Sign 2 then
# read -1.46 ns of setup and 1,948 slew pins on the extraction. Here the
# routed block is extracted, unchanged nets keep their extracted parasitics
# and only nets that the repair touches fall back to the calibrated estimate.
#
# The margins cover the estimate of the nets that change. Rebuffering is
# left out: on a routed database without a global route in the session it
# stops in makeBufferedNetGroute (signal 11), and inside an incremental
# routing session with GRT-0703 on the first resized pin.
set eco_slew_margin 10
set eco_cap_margin 10
set eco_setup_margin 0.1

# routed path lengths (um) for repeaters on the path, and their first size
# (design repair sizes them afterwards)
set path_max 700
set path_step 600
set path_repeater sky130_fd_sc_hd__buf_8

# Nets are not split by length. Run sign 4 and one try here split every net
# over 500 um (532 of them), and the incremental route took their new
# pieces around the full channel 3-4 through the spine: net39562 ran 3,525 um
# between pins 364 um apart, with 3.1 ns of slew at its load. Without the
# split the try ended with setup met and a worst slew of 1.75 ns against
# 3.33 ns.

# Repair rounds. The nets that a round changes are judged on the estimate,
# and their routed wires can take detours at the spine's mouth: in run
# sign 4, one round left 637 slew pins at ss behind its own repeaters
# (wire40139/A 3.79 ns). A second round repairs them on the extraction of
# the first round's wires.
estimate_parasitics -placement
extracted_timing round$round $source
set repair [expr {$round == 0 || [sta::worst_slack_cmd max] < 0 || [sta::max_slew_violation_count] > 0 \
  || [sta::max_capacitance_violation_count] > 0}]
if {!$repair} {
  puts "eco: round $round not needed"
}
if {$repair} {
  set pins_before [net_pins $block]
  set cells_before [cell_states $block]

  set candidates [slew_violator_nets $reports/slew_eco_$round.txt]
  lassign [route_repeaters $block $candidates $path_max $path_step $path_repeater] long_nets repeaters
  puts "eco: round $round, [llength $candidates] nets with slew misses, $long_nets with long routed paths, $repeaters repeaters on their paths"

  # repeater chains
  # Design repair strings clkbuf_1 repeaters behind an a222oi_1 (below).
  # Sign 4 removed only the chains on failing paths and kept one on the
  # worst path after repair, so every chain is removed before design repair
  # puts back what the slew needs.
  set chain_buffers {}
  foreach inst [$block getInsts] {
    if {[chained_repeater $inst]} {
      lappend chain_buffers [$inst getName]
    }
  }
  puts "eco: round $round, [llength $chain_buffers] chained repeaters removed"
  if {[llength $chain_buffers]} {
    remove_buffers {*}$chain_buffers
  }

  set tied 0
  foreach inst [tie_buffers $block] {
    if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__buf_4"} {
      replace_cell [$inst getName] sky130_fd_sc_hd__buf_4
      incr tied
    }
  }
  puts "eco: round $round, $tied buffers behind tie cells resized"

  design_repair $eco_slew_margin $eco_cap_margin

  # An a222oi_1 gives 0.44 ns at ss into 3.3 fF and has no stronger twin, so
  # design repair can bring its pin below the margin's target only by
  # shedding load it cannot shed, and strings clkbuf_1 repeaters behind it:
  # one try's first round left 25 in a row (4.2 ns) on an APB read path.
  # Each chain is cut back to its first repeater, which isolates the load,
  # and the cell then meets the design's 0.5 ns limit.
  set chain_tails {}
  foreach inst [$block getInsts] {
    if {![chained_repeater $inst]} continue
    set driver [net_driver [[$inst findITerm A] getNet]]
    if {$driver ne "" && [chained_repeater $driver]} continue
    set next [chain_next $inst]
    while {$next ne ""} {
      lappend chain_tails [$next getName]
      set next [chain_next $next]
    }
  }
  puts "eco: round $round, [llength $chain_tails] repeaters cut from chains after design repair"
  if {[llength $chain_tails]} {
    remove_buffers {*}$chain_tails
  }
  repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_buffering
  reports::timing $reports/timing_eco_repaired_$round.txt

  # Only new and resized cells move in legalization. Every other placed cell
  # is locked, so its wires stay valid. The antenna rounds of the second
  # round place diodes without the npc padding, beside a222oi_1 and and2_0
  # cells. A third round on the eco-14 database, which holds seven such
  # pairs, stopped on them while they were locked (DPL-0033). From the
  # third round on, the diodes and every cell within neighbour_reach um of
  # a new or resized cell stay free, except clock cells, and the nets of
  # every cell that moves are routed again. In the first round, with its
  # 1,900 changed cells, the rule freed 26,000 cells.
  set neighbour_reach 12.0
  set bin [expr {round(50.0 * $dbu)}]
  set reach [expr {round($neighbour_reach * $dbu)}]
  set changed_bins [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [[$inst getMaster] getName] eq [lindex [dict get $cells_before $name] 0]} continue
    set box [$inst getBBox]
    dict lappend changed_bins "[expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}]" \
      [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set locked {}
  set free 0
  dict for {name state} $cells_before {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    lassign $state master location status
    if {$status ne "PLACED" || [[$inst getMaster] getName] ne $master} continue
    set box [$inst getBBox]
    set near 0
    set bin_x [expr {[$box xMin] / $bin}]
    set bin_y [expr {[$box yMin] / $bin}]
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set key "[expr {$bin_x + $dx}],[expr {$bin_y + $dy}]"
        if {![dict exists $changed_bins $key]} continue
        foreach other [dict get $changed_bins $key] {
          lassign $other x0 y0 x1 y1
          if {[$box xMin] < $x1 + $reach && [$box xMax] > $x0 - $reach && [$box yMin] < $y1 + $reach && [$box yMax] > $y0 - $reach} {
            set near 1
            break
          }
        }
        if {$near} break
      }
      if {$near} break
    }
    if {[string match *__diode_* $master]} {
      set near 1
    }
    if {$round >= 2 && $near && ![$inst isDoNotTouch] && ![clock_cell $inst]} {
      incr free
      continue
    }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  puts "eco: round $round, [llength $locked] cells locked, $free left free to move"
  source $views/npc_padding.tcl
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  stage::connect_supplies

  lassign [route_changes $block $pins_before $cells_before $reports/congestion_eco_$round.rpt] moved rerouted
  puts "eco: round $round, $moved cells moved or resized, $rerouted nets to route again"
  detailed_route -output_drc $reports/eco_drc_timing_$round.rpt -verbose 1
}

# antennas on the routed wires
# Detailed routing moves wires away from the global routes that the first
# repair judged, so some nets break the rule again. Each round adds diodes
# and routes the changed nets. They run once, after the last repair round.
if {$last_round} {
  set antenna_round 0
  while {[set count [check_antennas -report_file $reports/antenna_eco_$antenna_round.txt]] > 0 && $antenna_round < 3} {
    puts "eco: antenna round $antenna_round, $count nets"
    # Without -allow_congestion the repair saves the guides at the spine's
    # mouth as congested, and detailed routing then refuses them (DRT-0352).
    repair_antennas -allow_congestion
    stage::connect_supplies
    detailed_route -output_drc $reports/eco_drc_$antenna_round.rpt -verbose 1
    incr antenna_round
  }
  puts "eco: antenna check after $antenna_round rounds, $count nets"
}

# every signal net with two or more pins has wires
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  puts "eco: [llength $unrouted] nets without wires: [lrange $unrouted 0 9]"
  exit 1
}

stage::save $target
if {$last_round} {
  extracted_timing after $target
}
