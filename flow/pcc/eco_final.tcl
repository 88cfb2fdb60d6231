source flow/pcc/setup.tcl
source flow/lib/reports.tcl
source flow/lib/routed.tcl
source flow/lib/clock.tcl
source flow/lib/scan.tcl

# Last fixes on the routed database, judged on the extraction of the ECO's
# last round: clock lines and the crossing window at ss, then the slew
# pins that the repair rounds left. Only the nets that change are routed
# again, so every other wire and every measured arrival stays.
stage::open $build/eco.odb $views ss
set reports $build/reports
stage::wire_model $signal_layers $clock_layers 1
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set ::clock_tree_built 1
checks::read_constraints $sdc $reports/sdc_read_eco_final.txt
unset_case_analysis [get_ports scan_en]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
estimate_parasitics -placement
read_spef $build/eco_after.spef

# limits of the specification, less a margin for the estimate of the nets
# that change
set slew_limit 0.5
set window_limit 0.5
set skew_limit 0.6
set insertion_limit 3.5
set estimate_margin 0.03
set slew_target [expr {$slew_limit - 0.02}]

set cells_before [cell_states $block]
set pins_before [net_pins $block]

# Nets that this stage changes lose their extracted parasitics and take the
# calibrated estimate.
proc refresh_changed {} {
  set now [net_pins $::block]
  dict for {name names} $now {
    if {[dict exists $::pins_before $name] && [dict get $::pins_before $name] eq $names} continue
    set net [sta::find_net $name]
    if {$net ne "NULL" && $net ne ""} {
      est::estimate_parasitic_net $net
    }
  }
}

# pins over a target, as {pin slew}; ports are left out
proc slow_pins {target report} {
  set_max_transition $target [current_design]
  report_check_types -max_slew -violators -digits 4 > $report
  set_max_transition $::slew_limit [current_design]
  set pins {}
  set handle [open $report]
  while {[gets $handle line] >= 0} {
    if {[regexp {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin slew] && $slew > $target
        && [get_pins -quiet $pin] ne ""} {
      dict set pins $pin $slew
    }
  }
  close $handle
  return $pins
}

proc pin_net {pin} {
  return [sta::sta_to_db_net [get_nets -of_objects [get_pins $pin]]]
}

set slow [slow_pins $slew_target $reports/slew_eco_final_before.txt]
puts "eco final: [dict size $slow] pins over $slew_target ns before"

# clock lines
# Three clock nets of the clock stage carry slew misses: the pclk line
# from the port buffer to its tree, gen_bank[3]'s clk1 feed line, and the
# root of the clk_tx region above the band. Repeaters placed by the clock
# stage were routed round channel 3-4 (run sign 13), so here a line gets
# clkbuf_16 repeaters on its own routed path, and its pieces follow the
# channel it already takes. A net whose loads are all clock buffers spread
# over the block instead gets a copy of its driver, fed from the same
# input, at the centroid of the farther half of its loads, so those loads
# stay at their level of the tree. The line that feeds such a net is
# treated as a line too: the clk_tx region line runs 1,760 um from the pin
# to the root above the band, and with the copy on it read 0.517 ns in one
# try.
set line_step 1400
set copy_reach 400.0
set clock_master sky130_fd_sc_hd__clkbuf_16
set sram_pins_before {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {clk0 clk1} {
    set term [$inst findITerm $pin]
    dict set sram_pins_before [tree::pin_name $term] [list $term [tree::arrival [get_pins [tree::pin_name $term]]]]
  }
}
proc clock_loads {net} {
  set loads {}
  foreach term [tree::loads $net] {
    if {![string match *__diode_* [[[$term getInst] getMaster] getName]]} {
      lappend loads $term
    }
  }
  return $loads
}

set clock_nets {}
dict for {pin slew} $slow {
  set net [pin_net $pin]
  if {[$net getSigType] eq "CLOCK" && $net ni $clock_nets} {
    lappend clock_nets $net
  }
}
set line_nets {}
set fanout_nets {}
foreach net $clock_nets {
  set loads [clock_loads $net]
  if {[llength $loads] == 1} {
    lappend line_nets $net
  } elseif {[llength $loads] > 1} {
    lappend fanout_nets $net
    set input [[[tree::driver $net] getInst] findITerm A]
    if {[llength [clock_loads [$input getNet]]] == 1 && [$input getNet] ni $line_nets} {
      lappend line_nets [$input getNet]
    }
  }
}
lassign [route_repeaters $block $line_nets $line_step $line_step $clock_master 1 clk_line_repeater] lines repeaters
puts "eco final: $repeaters repeaters on $lines clock lines"
refresh_changed

# An SRAM clock pin whose line got repeaters can arrive later than before,
# and gen_bank[3]'s clk1 is the latest clk_half pin. Delay cells that the
# clock stage put ahead of the pin's buffer are taken out, one at a time,
# until the pin arrives earlier than before by the estimate's margin.
dict for {name entry} $sram_pins_before {
  lassign $entry term before
  if {abs([tree::arrival [get_pins $name]] - $before) < 0.001} continue
  for {set step 0} {$step < 4} {incr step} {
    set arrival [tree::arrival [get_pins $name]]
    if {$arrival <= $before - $estimate_margin} break
    set buffer [[tree::driver [$term getNet]] getInst]
    set delay [[tree::driver [[$buffer findITerm A] getNet]] getInst]
    if {![string match *_delay_* [$delay getName]]} break
    puts [format "eco final: %s at %.3f ns against %.3f before, %s taken out" $name $arrival $before [$delay getName]]
    unset_dont_touch [get_cells [$delay getName]]
    remove_buffers [$delay getName]
    refresh_changed
  }
}

# crossing window
# After routing, the clk_smp quadrant south-west of the centre and the
# clk_sym quadrant beside it arrive up to 0.6 ns ahead of the latest
# clk_smp registers (run sign 12), which the clock stage had balanced on
# its estimate. Leaf buffers whose crossing flops arrive more than the
# window ahead of the latest crossing flop, or whose sinks arrive more than
# the skew limit ahead of their clock's latest sink, get small clock
# buffers ahead of them, and a clock gate that drives its registers itself
# gets one ahead of its clock pin. Only early leaves move, so the latest
# arrival and the insertion delay stay as they are.
set delay_master sky130_fd_sc_hd__clkbuf_1
set muxes [lmap name {u_clk_rst/u_half_mux/u_cell u_clk_rst/u_sym_mux/u_cell} {$block findInst $name}]
set early_tap [scan::divider_flops]
foreach inst [$block getInsts] {
  if {[string match u_clk_rst/u_div_reset_sync/* [$inst getName]]} {
    lappend early_tap [$inst getName]
  }
}
set core_roots [list clk_smp [[$block findBTerm clk_smp] getNet] \
  clk_half [tree::output_net [lindex $muxes 0]] clk_sym [tree::output_net [lindex $muxes 1]]]

# register clock pins of each core clock, through buffers and clock gates,
# by their timing names
set sinks {}
dict for {clock root} $core_roots {
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach term [tree::loads $net] {
      set inst [$term getInst]
      set master [$inst getMaster]
      if {$inst in $muxes || [$master isBlock]} continue
      if {[string match *dlclkp* [$master getName]]} {
        lappend pending [[$inst findITerm GCLK] getNet]
      } elseif {[[$term getMTerm] getName] in {CLK GATE GATE_N}} {
        if {[$inst getName] ni $early_tap} {
          set pin [get_pins [tree::pin_name $term]]
          dict set sinks [get_full_name $pin] [list $clock $term $pin [get_full_name [get_cells -of_objects $pin]]]
        }
      } else {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
}

# crossing flops: both ends of every path between two core clocks, scan
# inputs left out
set clock_of_cell {}
dict for {name entry} $sinks {
  dict set clock_of_cell [lindex $entry 3] [lindex $entry 0]
}
set crossing {}
foreach clock [dict keys $core_roots] {
  set cells [get_cells -of_objects [lmap {name entry} $sinks {expr {[lindex $entry 0] eq $clock ? [lindex $entry 2] : [continue]}}]]
  set outputs [get_pins -of_objects $cells -filter "direction == output"]
  foreach end [get_fanout -from $outputs -flat -endpoints_only -trace_arcs all] {
    if {[$end is_top_level_port] || [get_property $end lib_pin_name] in {SCD SCE}} continue
    set cell [get_full_name [get_cells -of_objects $end]]
    if {[dict exists $clock_of_cell $cell] && [dict get $clock_of_cell $cell] ne $clock} {
      dict set crossing $cell 1
    }
  }
  set inputs [get_pins -of_objects $cells -filter "direction == input"]
  set inputs [lmap input $inputs {expr {[get_property $input lib_pin_name] in {SCD SCE CLK GATE GATE_N} ? [continue] : $input}}]
  foreach start [get_fanin -to $inputs -flat -startpoints_only -trace_arcs all] {
    if {[$start is_top_level_port]} continue
    set cell [get_full_name [get_cells -of_objects $start]]
    if {[dict exists $clock_of_cell $cell] && [dict get $clock_of_cell $cell] ne $clock} {
      dict set crossing $cell 1
    }
  }
}
puts "eco final: [dict size $sinks] core clock sinks, [dict size $crossing] crossing flops"

# how much each leaf net must come later, the larger of both modes
proc leaf_deficits {} {
  set deficits {}
  foreach test_mode {0 1} {
    set_case_analysis $test_mode [get_ports test_mode]
    set arrivals {}
    set latest {}
    set latest_crossing 0.0
    dict for {pin entry} $::sinks {
      lassign $entry clock term sta_pin cell
      set value [tree::arrival $sta_pin]
      dict set arrivals $pin $value
      if {![dict exists $latest $clock] || $value > [dict get $latest $clock]} {
        dict set latest $clock $value
      }
      if {[dict exists $::crossing $cell]} {
        set latest_crossing [expr {max($latest_crossing, $value)}]
      }
    }
    set window_floor [expr {$latest_crossing - $::window_limit + $::estimate_margin}]
    puts [format "eco final: test_mode %d, latest crossing flop %.3f ns, floor %.3f ns" $test_mode $latest_crossing $window_floor]
    dict for {pin entry} $::sinks {
      lassign $entry clock term sta_pin cell
      set value [dict get $arrivals $pin]
      set floor [expr {[dict get $latest $clock] - $::skew_limit + $::estimate_margin}]
      if {[dict exists $::crossing $cell]} {
        set floor [expr {max($floor, $window_floor)}]
      }
      set net [[$term getNet] getName]
      set deficit [expr {$floor - $value}]
      if {$deficit > $::deficit_threshold && (![dict exists $deficits $net] || $deficit > [dict get $deficits $net])} {
        dict set deficits $net $deficit
      }
    }
  }
  set_case_analysis 0 [get_ports test_mode]
  return $deficits
}

# A deficit within a few picoseconds is left to the estimate's margin.
set deficit_threshold 0.01
set leaf_delays 0
for {set pass 0} {$pass < 3} {incr pass} {
  set deficits [leaf_deficits]
  puts "eco final: pass $pass, [dict size $deficits] leaf nets arrive early"
  if {![dict size $deficits]} break
  dict for {name deficit} $deficits {
    set net [$block findNet $name]
    set leaf [[tree::driver $net] getInst]
    set leaf_master [[$leaf getMaster] getName]
    if {[string match *clkbuf* $leaf_master]} {
      set leaf_input [$leaf findITerm A]
    } elseif {[string match *dlclkp* $leaf_master]} {
      set leaf_input [$leaf findITerm CLK]
    } else {
      puts [format "eco final: %s is driven by %s, not a clock buffer, %.3f ns early" $name [$leaf getName] $deficit]
      continue
    }
    lassign [tree::location $leaf] x y
    insert_buffer -buffer_cell $delay_master -buffer_name clk_window_delay -net_name clk_window_delay_net \
      -load_pins [get_pins [tree::pin_name $leaf_input]] -location [list $x [expr {$y + 2.72}]]
    puts [format "eco final: %s %.3f ns early, delay ahead of %s" $name $deficit [$leaf getName]]
    incr leaf_delays
  }
  refresh_changed
}
puts "eco final: $leaf_delays delay cells ahead of leaf buffers"

# slew pins of signal nets
# The repair rounds judge a net that they change on the estimate, and 30
# pins of run sign 12 read 0.50 to 0.60 ns on the extraction. A net whose
# routed path is longer than short_path um gets repeaters on that path. On
# a shorter net the driver takes the next drive strength of its function,
# or, where it has none (an o311ai_4 at its largest size, a macro pin), a
# buffer beside it takes the loads.
set short_path 300
set path_repeater sky130_fd_sc_hd__buf_8
set load_buffer sky130_fd_sc_hd__buf_4
set dont_use [kit::dont_use place]

proc stronger_master {master dont_use} {
  if {![regexp {^(.*)_([0-9]+)$} $master -> base size]} {
    return ""
  }
  foreach larger {1 2 3 4 6 8 12 16} {
    if {$larger <= $size} continue
    set name ${base}_$larger
    if {[[ord::get_db] findMaster $name] eq "NULL"} continue
    set banned 0
    foreach pattern $dont_use {
      if {[string match $pattern $name]} {
        set banned 1
      }
    }
    if {!$banned} {
      return $name
    }
  }
  return ""
}

set slow [slow_pins $slew_target $reports/slew_eco_final_signal.txt]
set signal_nets {}
dict for {pin slew} $slow {
  set net [pin_net $pin]
  if {[$net getSigType] ne "CLOCK" && $net ni $signal_nets} {
    lappend signal_nets $net
  }
}
# An a222oi_1 has no stronger size and reads 0.50 to 0.56 ns at ss even
# into one clkbuf_1 or buf_4 (run sign 12 and eco final 2). It is split
# into an a22o_1 for its A and B terms and an a21oi_1 that adds the C term,
# which is the same function, Y = !(A1 A2 + B1 B2 + C1 C2). The smallest
# sizes keep the load on the read mux's shared select and data nets low:
# with an a22o_2 and an a21oi_2, 84 splits took two of them to 0.536 ns
# (eco final 5).
proc split_a222oi {inst} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set nets {}
  foreach pin {A1 A2 B1 B2 C1 C2 Y} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  lassign [tree::location $inst] x y
  set pair [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__a22o_1] ${name}_ab]
  set sum [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__a21oi_1] ${name}_c]
  set middle [odb::dbNet_create $block ${name}_ab_net]
  foreach pin {A1 A2 B1 B2 C1 C2 Y} {
    [$inst findITerm $pin] disconnect
  }
  odb::dbInst_destroy $inst
  foreach pin {A1 A2 B1 B2} {
    [$pair findITerm $pin] connect [dict get $nets $pin]
  }
  [$pair findITerm X] connect $middle
  [$sum findITerm A1] connect [dict get $nets C1]
  [$sum findITerm A2] connect [dict get $nets C2]
  [$sum findITerm B1] connect $middle
  [$sum findITerm Y] connect [dict get $nets Y]
  tree::place_at $pair $x $y
  tree::place_at $sum [expr {$x + 4.0}] $y
}

# After an edit made in the database directly, the resizer needs the
# parasitics set again: the estimate, the extraction for unchanged nets,
# and the estimate again for changed ones.
proc reset_parasitics {} {
  estimate_parasitics -placement
  read_spef $::build/eco_after.spef
  refresh_changed
}

# An a222oi_1 a little under the signal target can end over the limit once
# its net is routed again (u_hbuf_rd/_2636_, 0.469 ns before and 0.560 ns
# after with twice the wire, eco final 3), so every a222oi_1 over
# split_target is split.
set split_target 0.44
dict for {pin slew} [slow_pins $split_target $reports/slew_eco_final_split.txt] {
  set net [pin_net $pin]
  set driver [tree::driver $net]
  if {$driver ne "" && [[[$driver getInst] getMaster] getName] eq "sky130_fd_sc_hd__a222oi_1" && $net ni $signal_nets} {
    lappend signal_nets $net
  }
}
set remaining {}
set split 0
foreach net $signal_nets {
  set driver [tree::driver $net]
  if {$driver ne "" && [[[$driver getInst] getMaster] getName] eq "sky130_fd_sc_hd__a222oi_1"} {
    puts "eco final: [$net getName], [[$driver getInst] getName] split into a22o_2 and a21oi_2"
    split_a222oi [$driver getInst]
    incr split
  } else {
    lappend remaining $net
  }
}
set signal_nets $remaining
if {$split} {
  reset_parasitics
}

set repeated 0
set resized 0
set buffered 0
foreach net $signal_nets {
  lassign [route_repeaters $block [list $net] $short_path $short_path $path_repeater 0 final_repeater] long added
  if {$added} {
    incr repeated
    continue
  }
  set driver [tree::driver $net]
  if {$driver eq ""} continue
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  set stronger [expr {[[$inst getMaster] isBlock] || [$inst isDoNotTouch] ? "" : [stronger_master $master $dont_use]}]
  if {$stronger ne ""} {
    # A cell resized outside the resizer leaves nets that its next
    # insert_buffer refuses (EST-0104 in sign 20), so the parasitics are
    # set again.
    replace_cell [$inst getName] $stronger
    reset_parasitics
    puts "eco final: [$net getName], $master to $stronger"
    incr resized
    continue
  }
  set loads [lmap term [tree::loads $net] {get_pins [tree::pin_name $term]}]

  # The load on the worst path stays on the driver, which then drives less.
  if {[llength $loads] > 1} {
    set worst [lindex $loads 0]
    foreach pin $loads {
      if {[get_property $pin slack_max] < [get_property $worst slack_max]} {
        set worst $pin
      }
    }
    set loads [lmap pin $loads {expr {$pin eq $worst ? [continue] : $pin}}]
  }
  lassign [tree::location $inst] x y
  if {[[$inst getMaster] isBlock]} {
    lassign [iterm_center $driver] x y
    set x [expr {double($x) / $dbu}]
    set y [expr {double($y) / $dbu}]
  }
  insert_buffer -buffer_cell $load_buffer -buffer_name final_load_buffer -net_name final_load_buffer_net \
    -load_pins $loads -location [list $x $y]
  puts "eco final: [$net getName], $master at its largest, buffer beside it"
  incr buffered
}
puts "eco final: [llength $signal_nets] signal nets over $slew_target ns, $repeated with repeaters on their paths, $resized drivers resized, $buffered buffered"
# A buffer behind a driver at its largest size sat on the worst setup path
# of run sign 12 (u_interp/_09645_, an o311ai_4, +0.069 ns before and
# -0.08 ns after on the estimate in one try), so setup is repaired by
# sizing on the paths that the changes slowed, without new buffers or
# removing them.
refresh_changed
# Gate cloning is left out: in one try its clone of u_interp/rom/_175_
# read 0.77 ns of slew.
set eco_final_setup_margin 0.1
if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $eco_final_setup_margin} {
  repair_timing -setup -setup_margin $eco_final_setup_margin -repair_tns 100 -skip_buffering -skip_buffer_removal \
    -skip_gate_cloning
}

# Copies of crowded clock drivers are made in the database directly, and
# the resizer's edits (repeaters, buffers, resizing) must come first: after
# such an edit, insert_buffer stops with EST-0104.
foreach net $fanout_nets {
  set loads [clock_loads $net]
  set driver [[tree::driver $net] getInst]
  lassign [tree::location $driver] driver_x driver_y
  set distances {}
  foreach term $loads {
    lassign [tree::location [$term getInst]] x y
    lappend distances [list $term [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
  }
  set distances [lsort -real -index 1 $distances]
  set far_terms [lmap entry [lrange $distances [expr {[llength $distances] / 2}] end] {lindex $entry 0}]

  # Clock gates stay on the driver. The clock stage balanced each gated
  # tree against the driver's own delay, and on the lightly loaded copy
  # the configuration gate's registers arrived 0.8 ns early (sign 20).
  set far_terms [lmap term $far_terms {
    expr {[string match *dlclkp* [[[$term getInst] getMaster] getName]] ? [continue] : $term}
  }]
  if {![llength $far_terms]} continue

  # A far load away from the others stays on the driver: the clk_tx root's
  # lone load north of it would otherwise pull the copy 300 um off the
  # eight loads south of it.
  set xs [lsort -real [lmap term $far_terms {lindex [tree::location [$term getInst]] 0}]]
  set ys [lsort -real [lmap term $far_terms {lindex [tree::location [$term getInst]] 1}]]
  set middle [expr {[llength $far_terms] / 2}]
  set median_x [lindex $xs $middle]
  set median_y [lindex $ys $middle]
  set far_terms [lmap term $far_terms {
    lassign [tree::location [$term getInst]] x y
    expr {abs($x - $median_x) + abs($y - $median_y) > $copy_reach ? [continue] : $term}
  }]
  lassign [tree::centroid $far_terms] x y
  set copy [tree::add_buffer [[$driver getMaster] getName] [$driver getName]_copy [[$driver findITerm A] getNet] $x $y]
  tree::move_loads $far_terms [tree::output_net $copy]
  puts [format "eco final: %s copied at %.0f %.0f for %d of its %d loads" [$driver getName] $x $y [llength $far_terms] [llength $loads]]
}
foreach inst [$block getInsts] {
  if {[regexp {^(clk_line_repeater|clk_window_delay)} [$inst getName]]} {
    [[$inst findITerm X] getNet] setSigType CLOCK
  }
}
refresh_changed
dict for {name deficit} [leaf_deficits] {
  puts [format "eco final: after the copies, %s arrives %.3f ns early" $name $deficit]
}
reports::timing $reports/timing_eco_final_estimate.txt
set slow [slow_pins $slew_target $reports/slew_eco_final_after.txt]
puts "eco final: [dict size $slow] pins over $slew_target ns on the estimate of the changed nets"

place_changed_cells $block $cells_before $views
route_and_check $block $pins_before $cells_before $reports eco_final
stage::save $build/eco_final_changes.odb
