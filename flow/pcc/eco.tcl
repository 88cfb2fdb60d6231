source flow/pcc/setup.tcl
source flow/lib/reports.tcl

stage::open $build/route.odb $views ss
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

# Test-mode nets are hidden from the resizer by the SDC's case analysis, so
# design repair runs with it lifted (as in the route stage).
proc design_repair {slew_margin cap_margin max_wire_length} {
  unset_case_analysis [get_ports test_mode]
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_wire_length $max_wire_length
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

# repair on the extracted wires
# The route stage repairs on the placement estimate, because the global
# route keeps a few tiles over capacity at the spine's mouth. Sign 2 then
# read -1.46 ns of setup and 1,948 slew pins on the extraction. Here the
# routed block is extracted, unchanged nets keep their extracted parasitics
# and only nets that the repair touches fall back to the calibrated estimate.
estimate_parasitics -placement
extracted_timing before $build/route.odb
set pins_before [net_pins $block]
set cells_before [cell_states $block]

# The margins cover the estimate of the nets that change. Rebuffering is
# left out: on a routed database without a global route in the session it
# stops in makeBufferedNetGroute (signal 11), and inside an incremental
# routing session with GRT-0703 on the first resized pin.
set eco_slew_margin 10
set eco_cap_margin 10
set eco_setup_margin 0.1

# repeater chains on failing paths
# The route stage repairs with a 20% slew margin, below the 0.44 ns that an
# a222oi_1 gives even unloaded. Each design repair then put one more clkbuf_1
# behind it, and sign 2's worst APB read path carried 22 of them (5 ns).
# Chains on paths that fail setup here are removed before the repair.
set chain_buffers {}
foreach path [find_timing_paths -sort_by_slack -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
  foreach point [get_property $path points] {
    set pin [get_full_name [get_property $point pin]]
    set inst [$block findInst [file dirname $pin]]
    if {$inst ne "NULL" && [chained_repeater $inst]} {
      dict set chain_buffers [$inst getName] 1
    }
  }
}
puts "eco: [dict size $chain_buffers] chained repeaters on failing paths removed"
if {[dict size $chain_buffers]} {
  remove_buffers {*}[dict keys $chain_buffers]
}

# Long nets are split by length, because the estimate that design repair
# judges by misses the resistance of the routed detours: in sign 2 a 1 mm
# net behind a buf_16 read 1.97 ns of slew on the extraction.
set eco_max_wire_length 500
design_repair $eco_slew_margin $eco_cap_margin $eco_max_wire_length
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_buffering
reports::timing $reports/timing_eco_repaired.txt

# Only new and resized cells move in legalization. Every other placed cell
# is locked, so its wires stay valid.
set locked {}
dict for {name state} $cells_before {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  lassign $state master location status
  if {$status eq "PLACED" && [[$inst getMaster] getName] eq $master} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
source $views/npc_padding.tcl
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
stage::connect_supplies

# wires of changed nets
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
puts "eco: [dict size $moved] cells moved or resized, $rerouted nets to route again"
global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_eco.rpt
detailed_route -output_drc $reports/eco_drc_timing.rpt -verbose 1

# antennas on the routed wires
# Detailed routing moves wires away from the global routes that the first
# repair judged, so some nets break the rule again. Each round adds diodes
# and routes the changed nets.
set round 0
while {[set count [check_antennas -report_file $reports/antenna_eco_$round.txt]] > 0 && $round < 3} {
  puts "eco: antenna round $round, $count nets"
  # Without -allow_congestion the repair saves the guides at the spine's
  # mouth as congested, and detailed routing then refuses them (DRT-0352).
  repair_antennas -allow_congestion
  stage::connect_supplies
  detailed_route -output_drc $reports/eco_drc_$round.rpt -verbose 1
  incr round
}
puts "eco: antenna check after $round rounds, $count nets"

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

stage::save $build/eco.odb
extracted_timing after $build/eco.odb
