source flow/pcc/setup.tcl
set_thread_count 4

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set database [setting DATABASE $build/final.odb]
set mode [setting MODE func]
set corner [setting CORNER ss]
set out [setting OUT $build/checks]
set report $out/clock_figures_${mode}_$corner.txt
file mkdir $out

# limits of the specification, in ns
set insertion_limit 3.5
set crossing_limit 0.5
set skew_limit 0.6

# A fault that damages one tree is judged on that tree alone. JUDGE lists
# clocks, each alone (every target of that clock) or as clock:insertion or
# clock:skew. The other figures are still written, marked as not judged.
set judged [setting JUDGE ""]
proc judged {clock target} {
  return [expr {$::judged eq "" || $clock in $::judged || "$clock:$target" in $::judged}]
}

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL: $message"
}

if {$mode ni {func shift} || $corner ni {ss ff}} {
  puts "FAIL: clock_figures: MODE must be func or shift and CORNER ss or ff"
  exit 1
}
foreach path [list $database constraints/pcc_$mode.sdc [kit::liberty $corner] $views/[kit::sram_liberty_name $corner]] {
  if {![file readable $path]} {
    puts "FAIL: clock_figures: cannot read $path"
    exit 1
  }
}

# design, one corner, propagated clocks
read_db $database
read_liberty [kit::liberty $corner]
read_liberty $views/[kit::sram_liberty_name $corner]
set fault [setting FAULT ""]
if {$fault ne ""} {
  source $fault
}
set ::clock_tree_built 1
read_sdc constraints/pcc_$mode.sdc

# parasitics
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set spef [setting SPEF ""]
if {$spef ne ""} {
  read_spef $spef
  set parasitics "SPEF $spef"
} elseif {$routed} {
  set rules_side [dict get {ss max ff min} $corner]
  set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules_side.calibre
  if {![file readable $rules]} {
    puts "FAIL: clock_figures: no extraction rules at $rules"
    exit 1
  }
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $rules
  set spef $out/clock_figures_$corner.spef
  write_spef $spef
  read_spef $spef
  set parasitics "extracted from the routed database with [file tail $rules]"
} else {
  stage::wire_model $signal_layers $clock_layers
  estimate_parasitics -placement
  set parasitics "estimated from placement (the database has no routed wires)"
}
report_worst_slack -max

# clock trees by netlist tracing
# Each tree is followed from its root through buffers, inverters, delay
# cells and clock gates down to register and SRAM clock pins. The clk_smp
# trace stops at the test muxes, so the half and sym trees keep their own
# sinks in shift mode, where the muxes pass clk_smp.
set test_muxes {}
set mux_outputs {}
foreach pattern {*u_half_mux/u_cell *u_sym_mux/u_cell} {
  set mux [get_cells -hierarchical -filter "ref_name =~ *__mux2_*" $pattern]
  if {[llength $mux] != 1} {
    puts "FAIL: clock_figures: no single test mux matches $pattern"
    exit 1
  }
  lappend test_muxes [get_full_name $mux]
  lappend mux_outputs [get_pins -of_objects $mux -filter "direction == output"]
}
proc port_net {name} {
  return [get_nets [[[[ord::get_db_block] findBTerm $name] getNet] getName]]
}
set roots [list \
  clk_smp [port_net clk_smp] \
  clk_half [get_nets -of_objects [lindex $mux_outputs 0]] \
  clk_sym [get_nets -of_objects [lindex $mux_outputs 1]] \
  clk_tx [port_net clk_tx] \
  pclk [port_net pclk]]

set sink_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict set sink_pins [get_full_name $pin] $pin
}
set registers [dict create]
foreach inst [all_registers -cells] {
  dict set registers [get_full_name $inst] $inst
}

set domain [dict create]
set gates {}
dict for {clock root} $roots {
  set front [list $root]
  set seen [dict create]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      foreach load [get_pins -of_objects $net -filter "direction == input"] {
        set name [get_full_name $load]
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        set inst [get_cells -of_objects $load]
        set inst_name [get_full_name $inst]
        set master [get_property $inst ref_name]
        if {$inst_name in $test_muxes} continue
        if {[string match *dlclkp* $master]} {
          lappend gates $inst_name
          lappend next {*}[get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]]
        } elseif {[dict exists $sink_pins $name]} {
          dict set domain $name $clock
        } elseif {![dict exists $registers $inst_name]} {
          lappend next {*}[get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]]
        }
      }
    }
    set front $next
  }
}

# divider flops
# They are found behind the test mux's divided input and are the source
# registers of clk_half and clk_sym, so no skew figure counts them.
set dividers {}
foreach mux $test_muxes {
  set divided [get_pins -of_objects [get_cells -hierarchical $mux] -filter "lib_pin_name == A0"]
  foreach start [get_fanin -to $divided -flat -startpoints_only -trace_arcs all] {
    set name [get_full_name $start]
    if {[dict exists $sink_pins $name] && $name ni $dividers} {
      lappend dividers $name
    }
  }
}
if {[llength $dividers] != 2} {
  fail "expected two divider flops behind the test muxes, found [llength $dividers]: $dividers"
}

# early tap
# The dividers' reset synchronizer shares their clock net at the clock
# centre, so it is set apart with them.
foreach pin $dividers {
  foreach load [get_pins -of_objects [get_nets -of_objects [dict get $sink_pins $pin]] -filter "direction == input"] {
    set name [get_full_name $load]
    if {[dict exists $sink_pins $name] && $name ni $dividers} {
      lappend dividers $name
    }
  }
}

# arrival of the active clock edge, from the clock's source edge
# The rising clock edge is measured at every sink. It closes a lockup latch
# and launches or captures every flop and SRAM port.
proc arrival {pin} {
  set active rise
  set vertex [lindex [$pin vertices] 0]
  set latest ""
  set paths [$vertex path_iterator $active max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} continue
    set waveform [[get_clocks $clock] waveform]
    set edge [lindex $waveform [expr {$mark eq "^" ? 0 : 1}]]
    set value [expr {([$path arrival] - $edge) * 1e9}]
    if {$latest eq "" || $value > $latest} {
      set latest $value
    }
  }
  $paths finish
  return $latest
}

set arrivals [dict create]
set unclocked {}
dict for {pin clock} $domain {
  set value [arrival [dict get $sink_pins $pin]]
  if {$value eq ""} {
    lappend unclocked $pin
  } else {
    dict set arrivals $pin $value
  }
}
if {[llength $unclocked]} {
  fail "[llength $unclocked] clock pins carry no propagated clock: [lrange $unclocked 0 4]"
}
set untraced [expr {[dict size $sink_pins] - [dict size $domain]}]

# spread of arrivals over a list of clock pins: {count min min_pin max max_pin}
proc spread {pins} {
  set low ""
  set high ""
  set low_pin ""
  set high_pin ""
  set count 0
  foreach pin $pins {
    if {![dict exists $::arrivals $pin]} continue
    set value [dict get $::arrivals $pin]
    incr count
    if {$low eq "" || $value < $low} {
      set low $value
      set low_pin $pin
    }
    if {$high eq "" || $value > $high} {
      set high $value
      set high_pin $pin
    }
  }
  return [list $count $low $low_pin $high $high_pin]
}

# crossings among clk_smp, clk_half and clk_sym
# Both ends of every functional path between two of the three trees, found
# through all arcs so that the set is the same in both modes. Scan inputs are
# left out, since the chains hop between trees only in shift.
set core {clk_smp clk_half clk_sym}
set by_instance [dict create]
dict for {pin clock} $domain {
  if {$pin in $dividers || $clock ni $core} continue
  dict set by_instance [get_full_name [get_cells -of_objects [dict get $sink_pins $pin]]] [list $clock $pin]
}
set crossing [dict create]
set pairs [dict create]
foreach clock $core {
  set members [lmap {inst entry} $by_instance {expr {[lindex $entry 0] eq $clock ? [dict get $registers $inst] : [continue]}}]
  set outputs [get_pins -of_objects $members -filter "direction == output"]
  foreach end [get_fanout -from $outputs -flat -endpoints_only -trace_arcs all] {
    if {[$end is_top_level_port] || [get_property $end lib_pin_name] in {SCD SCE}} continue
    set inst [get_full_name [get_cells -of_objects $end]]
    if {![dict exists $by_instance $inst]} continue
    lassign [dict get $by_instance $inst] target pin
    if {$target eq $clock} continue
    dict set crossing $pin 1
    dict incr pairs "$clock to $target"
  }
  set inputs {}
  foreach input [get_pins -of_objects $members -filter "direction == input"] {
    if {[dict exists $sink_pins [get_full_name $input]] || [get_property $input lib_pin_name] in {SCD SCE}} continue
    lappend inputs $input
  }
  foreach start [get_fanin -to $inputs -flat -startpoints_only -trace_arcs all] {
    if {[$start is_top_level_port] || ![dict exists $sink_pins [get_full_name $start]]} continue
    set inst [get_full_name [get_cells -of_objects $start]]
    if {![dict exists $by_instance $inst]} continue
    lassign [dict get $by_instance $inst] source pin
    if {$source eq $clock} continue
    dict set crossing $pin 1
  }
}

# figures
set handle [open $report w]
puts $handle "Clock figures of [file tail $database], mode $mode, corner $corner"
puts $handle "written by scripts/clock_figures.tcl"
puts $handle ""
puts $handle "libraries     [file tail [kit::liberty $corner]], [kit::sram_liberty_name $corner]"
puts $handle "parasitics    $parasitics"
puts $handle "arrivals      latest arrival of the active edge, from the clock pin at the block port"
puts $handle "limits        insertion $insertion_limit ns, crossing window $crossing_limit ns, skew $skew_limit ns"
puts $handle ""
puts $handle [format "%-10s %6s %10s %10s %8s  %s" clock sinks earliest latest skew "latest pin / earliest pin"]
set prefix ${mode}_$corner
dict for {clock root} $roots {
  set pins [dict keys [dict filter $domain value $clock]]
  set pins [lmap pin $pins {expr {$pin in $dividers ? [continue] : $pin}}]
  lassign [spread $pins] count low low_pin high high_pin
  if {!$count} {
    if {$clock in $core} {
      fail "$clock: no sinks traced from net [get_full_name $root]"
    }
    puts $handle [format "%-10s %6d" $clock 0]
    continue
  }
  set skew [expr {$high - $low}]
  puts $handle [format "%-10s %6d %10.3f %10.3f %8.3f  %s" $clock $count $low $high $skew $high_pin]
  puts $handle [format "%-10s %6s %10s %10s %8s  %s" "" "" "" "" "" $low_pin]
  if {$clock in $core} {
    puts [format "FIGURE clock_insertion_%s_%s %.3f" $prefix $clock $high]
    if {$high > $insertion_limit && [judged $clock insertion]} {
      fail [format "%s insertion %.3f ns at %s, limit %.1f ns" $clock $high $high_pin $insertion_limit]
    }
  }
  puts [format "FIGURE clock_skew_%s_%s %.3f" $prefix $clock $skew]
  if {$skew > $skew_limit && [judged $clock skew]} {
    fail [format "%s skew %.3f ns (%s %.3f, %s %.3f), limit %.1f ns" $clock $skew $high_pin $high $low_pin $low $skew_limit]
  }
}
puts $handle ""
puts $handle "Early tap: the divider flops, source registers of clk_half and clk_sym, and their reset synchronizer:"
foreach pin $dividers {
  set value [expr {[dict exists $arrivals $pin] ? [format %.3f [dict get $arrivals $pin]] : "-"}]
  puts $handle [format "  %-50s %10s ns" $pin $value]
}
if {[llength $gates]} {
  puts $handle "Clock gates passed through: [llength [lsort -unique $gates]]"
}
puts $handle "Register clock pins on no traced tree: $untraced"

puts $handle ""
lassign [spread [dict keys $crossing]] count low low_pin high high_pin
puts $handle "Crossing flops among clk_smp, clk_half and clk_sym: $count"
dict for {pair paths} $pairs {
  puts $handle [format "  %-22s %6d capture pins" $pair $paths]
}
if {$count} {
  set window [expr {$high - $low}]
  puts $handle [format "  earliest %.3f ns  %s" $low $low_pin]
  puts $handle [format "  latest   %.3f ns  %s" $high $high_pin]
  puts $handle [format "  spread   %.3f ns" $window]
  puts [format "FIGURE clock_crossing_arrival_%s %.3f" $prefix $window]
  if {$window > $crossing_limit && $judged eq ""} {
    fail [format "crossing flops arrive %.3f ns apart (%s %.3f, %s %.3f), limit %.1f ns" $window $high_pin $high $low_pin $low $crossing_limit]
  }
} else {
  fail "no crossing flops found among clk_smp, clk_half and clk_sym"
}

puts $handle ""
if {$judged ne ""} {
  puts $handle "Judged: $judged only. Every other figure above is written but not judged."
}
if {[llength $failures]} {
  puts $handle "Result: FAIL"
  foreach message $failures {
    puts $handle "  $message"
  }
} else {
  puts $handle "Result: pass"
}
close $handle
puts "clock_figures: report in $report"

if {[llength $failures]} {
  puts "FAIL: clock_figures $mode $corner: [llength $failures] targets missed"
  exit 1
}
if {$judged ne ""} {
  puts "clock_figures $mode $corner: every target of $judged met, the others not judged"
} else {
  puts "clock_figures $mode $corner: every target met"
}
