source flow/pcc/setup.tcl
set_thread_count 4

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set database [setting DATABASE $build/final.odb]
set liberty [setting LIBERTY $build/handoff/pcc_ss.lib]
set spef [setting SPEF $build/handoff/pcc_ss.spef]
set sdc [setting SDC $build/handoff/pcc_model.sdc]
set out [setting OUT $build/checks]
set report $out/check_liberty.txt
file mkdir $out

# Largest difference between a figure of the model and the block's own, in
# ns. Both come from one timer on the same parasitics, and the port load is a
# point of every output table, so only rounding may differ.
set tolerance 0.002

# Outputs are compared at the kit's port load.
set load [kit::port_load_pf]

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL: $message"
}

foreach path [list $database $liberty $spef $sdc [kit::liberty ss] $views/[kit::sram_liberty_name ss]] {
  if {![file readable $path]} {
    puts "FAIL: check_liberty: cannot read $path"
    exit 1
  }
}

# model
# A Liberty file is read into nested lists: {attribute name value},
# {complex name arguments} and {group name arguments items}.
proc parse_items {} {
  upvar #0 tokens tokens position position
  set items {}
  while {$position < [llength $tokens] && [lindex $tokens $position] ne "\}"} {
    set name [lindex $tokens $position]
    set next [lindex $tokens [incr position]]
    incr position
    if {$next eq ":"} {
      set value {}
      while {[lindex $tokens $position] ne ";"} {
        if {$position >= [llength $tokens]} {
          error "attribute $name runs to the end"
        }
        lappend value [string trim [lindex $tokens $position] \"]
        incr position
      }
      incr position
      lappend items [list attribute $name [join $value]]
    } elseif {$next eq "("} {
      set arguments {}
      while {[lindex $tokens $position] ne ")"} {
        if {$position >= [llength $tokens]} {
          error "$name ( runs to the end"
        }
        if {[lindex $tokens $position] ne ","} {
          lappend arguments [string trim [lindex $tokens $position] \"]
        }
        incr position
      }
      incr position
      if {[lindex $tokens $position] eq "\{"} {
        incr position
        set body [parse_items]
        incr position
        lappend items [list group $name $arguments $body]
      } else {
        if {[lindex $tokens $position] eq ";"} {
          incr position
        }
        lappend items [list complex $name $arguments]
      }
    } else {
      error "unexpected '$next' after $name"
    }
  }
  return $items
}

set file [open $liberty]
set text [read $file]
close $file
if {![string match "/\* written by *" [lindex [split $text \n] 0]]} {
  fail "the first line of [file tail $liberty] does not name its generator"
}
regsub -all {/\*.*?\*/} $text " " text
regsub -all {\\\n} $text " " text
set tokens [regexp -all -inline {"[^"]*"|[^\s(){}:;,"]+|[(){}:;,]} $text]
set position 0
if {[catch {parse_items} library] || [llength $library] != 1} {
  puts "FAIL: check_liberty: cannot read [file tail $liberty]: $library"
  exit 1
}
lassign [lindex $library 0] kind name arguments library

proc items {items kind name} {
  return [lsearch -all -inline -index 1 -exact [lsearch -all -inline -index 0 -exact $items $kind] $name]
}
proc attribute {items name} {
  return [lindex [items $items attribute $name] 0 2]
}

set templates [dict create]
foreach template [items $library group lu_table_template] {
  dict set templates [lindex $template 2 0] [lindex [items [lindex $template 3] complex index_1] 0 2 0]
}

# value of a table at one load, by linear interpolation
proc table_value {table} {
  set items [lindex $table 3]
  set values [split [lindex [items $items complex values] 0 2 0] ,]
  if {[llength $values] == 1} {
    return [lindex $values 0]
  }
  set index [lindex [items $items complex index_1] 0 2 0]
  if {$index eq ""} {
    set index [dict get $::templates [lindex $table 2 0]]
  }
  set index [split $index ,]
  for {set at 1} {$at < [llength $index] - 1 && [lindex $index $at] < $::load} {incr at} {}
  set x0 [lindex $index [expr {$at - 1}]]
  set x1 [lindex $index $at]
  set y0 [lindex $values [expr {$at - 1}]]
  set y1 [lindex $values $at]
  return [expr {$y0 + ($y1 - $y0) * ($::load - $x0) / ($x1 - $x0)}]
}

set cell [lindex [lsearch -all -inline -index 2 -exact [items $library group cell] pcc] 0 3]
if {$cell eq ""} {
  puts "FAIL: check_liberty: no cell pcc in [file tail $liberty]"
  exit 1
}
set pins [items $cell group pin]
foreach bus [items $cell group bus] {
  lappend pins {*}[items [lindex $bus 3] group pin]
}

# {port related edge kind transition} -> ns, kinds as the block's below
set model [dict create]
foreach pin $pins {
  set port [lindex $pin 2 0]
  foreach timing [items [lindex $pin 3] group timing] {
    set items [lindex $timing 3]
    if {![regexp {^(setup|hold|recovery|removal)_(rising|falling)$|^(rising|falling)_edge$} \
          [attribute $items timing_type] -> check check_edge output_edge]} continue
    if {$check ne ""} {
      set kind $check
      set edge [expr {$check_edge eq "rising" ? "rise" : "fall"}]
    } else {
      set kind output
      set edge [expr {$output_edge eq "rising" ? "rise" : "fall"}]
    }
    set related [attribute $items related_pin]
    foreach {rf names} {rise {rise_constraint cell_rise} fall {fall_constraint cell_fall}} {
      foreach table [concat {*}[lmap name $names {items $items group $name}]] {
        dict set model [list $port $related $edge $kind $rf] [table_value $table]
      }
    }
  }
}

# block
read_db $database
read_liberty [kit::liberty ss]
read_liberty $views/[kit::sram_liberty_name ss]
read_spef $spef
read_sdc $sdc
set_load $load [all_outputs]

set model_ports [lmap pin $pins {lindex $pin 2 0}]
set block_ports [lmap port [get_ports *] {get_full_name $port}]
foreach name $block_ports {
  if {$name ni $model_ports} {
    fail "$name: a port of the block, no pin of the model"
  }
}
foreach name $model_ports {
  if {$name ni $block_ports} {
    fail "$name: a pin of the model, no port of the block"
  }
}

# The model relates a clock that starts on an input port to that port. The
# clocks divided inside the block relate to clk_smp, since each of their
# edges comes on a rising edge of clk_smp.
proc model_clock {clock edge} {
  foreach source [$clock sources] {
    set name [get_full_name $source]
    if {[get_property $source is_port] && [get_property [get_ports $name] direction] eq "input"} {
      return [list $name $edge]
    }
  }
  return {clk_smp rise}
}

proc ns {seconds} {
  return [sta::time_sta_ui $seconds]
}

proc keep_largest {key value} {
  if {![dict exists $::block $key] || $value > [dict get $::block $key]} {
    dict set ::block $key $value
  }
}

# Inputs start at time zero with no clock, as write_timing_model sets them,
# and each reaches the registers of every clock.
sta::set_use_default_arrival_clock 1
set block [dict create]
set inputs [all_inputs -no_clocks]
set_input_delay 0 $inputs
foreach port $inputs {
  foreach rf {rise fall} {
    foreach path_delay {max min} {
      foreach end [find_timing_paths -${rf}_from $port -path_delay $path_delay -group_path_count 100000 -endpoint_path_count 1] {
        set kind [$end check_role]
        if {$kind ni {setup hold recovery removal}} {
          fail "[get_full_name $port] $rf: a $kind path end at [get_full_name [$end pin]]"
          continue
        }
        set arrival [ns [$end data_arrival_time]]
        set latency [ns [$end target_clk_delay]]
        set margin [ns [$end margin]]
        set figure [expr {$path_delay eq "max" ? $arrival - $latency + $margin : $latency - $arrival + $margin}]
        set edge [expr {[string match "*fall*" [[$end target_clk_edge] transition]] ? "fall" : "rise"}]
        keep_largest [list [get_full_name $port] {*}[model_clock [$end target_clk] $edge] $kind $rf] $figure
      }
    }
  }
}

# Outputs are timed from each clock edge that launches them. The timer
# times clk_sym_out as data of clk_sym only once the port is no clock source,
# so its generated clock is removed first.
delete_generated_clock [get_clocks clk_sym_out]
set outputs [all_outputs]
foreach clock [all_clocks] {
  set_output_delay 0 -clock $clock $outputs
  foreach launch {rise fall} {
    set time [ns [$clock time $launch]]
    foreach rf {rise fall} {
      foreach end [find_timing_paths -${launch}_from $clock -${rf}_to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        keep_largest [list [get_full_name [$end pin]] {*}[model_clock $clock $launch] output $rf] [expr {[ns [$end data_arrival_time]] - $time}]
      }
    }
  }
}

# comparison, gathered by bus for the report
set groups [dict create]
foreach key [lsort -unique [concat [dict keys $model] [dict keys $block]]] {
  lassign $key port related edge kind rf
  set arc "$port $rf: $kind from the [expr {$edge eq "rise" ? "rising" : "falling"}] edge of $related"
  set group [list [regsub {\[\d+\]$} $port {}] $kind $related]
  if {![dict exists $block $key]} {
    fail "$arc is in the model, not in the block"
    continue
  }
  if {![dict exists $model $key]} {
    fail "$arc is in the block, not in the model"
    continue
  }
  set difference [expr {[dict get $model $key] - [dict get $block $key]}]
  if {abs($difference) > $tolerance} {
    fail [format "%s is %.3f ns in the model and %.3f ns in the block" $arc [dict get $model $key] [dict get $block $key]]
  }
  dict lappend groups $group [list $port $difference [dict get $block $key]]
}

# area, leakage, divided clock and corner
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set points [[[ord::get_db_block] getDieAreaPolygon] getPoints]
set area 0.0
for {set index 0} {$index < [$points size]} {incr index} {
  set here [$points get $index]
  set next [$points get [expr {($index + 1) % [$points size]}]]
  set area [expr {$area + ([$here getX] * double([$next getY]) - [$next getX] * double([$here getY])) / 2.0}]
}
set area [expr {abs($area) / $dbu / $dbu}]
set model_area [attribute $cell area]
if {$model_area eq "" || abs($model_area - $area) > 0.01} {
  fail "area $model_area in the model, $area um2 in the outline of the database"
}

report_power -digits 6 > $out/check_liberty_power.txt
set file [open $out/check_liberty_power.txt]
set power [read $file]
close $file
set unit [attribute $library leakage_power_unit]
set model_leakage [attribute $cell cell_leakage_power]
if {![regexp -line {^Total\s+\S+\s+\S+\s+(\S+)} $power -> leakage]} {
  fail "no leakage in the power report of the block"
} elseif {![regexp {^1([pnum]?)W$} $unit -> prefix] || $model_leakage eq ""} {
  fail "no leakage or leakage unit in the model"
} else {
  set model_leakage [expr {$model_leakage * [dict get {p 1e-12 n 1e-9 u 1e-6 m 1e-3 {} 1.0} $prefix]}]
  if {abs($model_leakage - $leakage) > 0.01 * $leakage} {
    fail [format "leakage %.1f uW in the model, %.1f uW in the block" [expr {$model_leakage * 1e6}] [expr {$leakage * 1e6}]]
  }
}

set divided [lindex [items $cell group generated_clock] 0 3]
if {[attribute $divided clock_pin] ne "clk_sym_out" || [attribute $divided master_pin] ne "clk_smp"
    || [attribute $divided divided_by] ne "4"} {
  fail "the model does not describe clk_sym_out as clk_smp divided by 4"
}

set file [open [kit::liberty ss]]
set head [read $file 20000]
close $file
foreach name {nom_voltage nom_temperature} {
  regexp "$name\\s*:\\s*(\[-0-9.\]+)" $head -> expected
  if {[attribute $library $name] eq "" || [attribute $library $name] != $expected} {
    fail "$name [attribute $library $name] in the model, $expected in [file tail [kit::liberty ss]]"
  }
}

# the model as the timer reads it
utl::redirectStringBegin
set status [catch {read_liberty $liberty} error]
set messages [utl::redirectStringEnd]
if {$status} {
  fail "read_liberty stops on [file tail $liberty]: $error"
} elseif {[regexp -line {^\[(WARNING|ERROR)[^\n]*} $messages message]} {
  fail "read_liberty on [file tail $liberty]: $message"
}

# report
set handle [open $report w]
puts $handle "Timing model [file tail $liberty] against the block at ss"
puts $handle "written by scripts/check_liberty.tcl"
puts $handle ""
puts $handle "Block: [file tail $database], parasitics [file tail $spef], constraints [file tail $sdc]."
puts $handle "Outputs loaded with $load pF, tolerance $tolerance ns."
puts $handle ""
puts $handle [format "%-12s %-9s %-9s %5s %10s %10s" ports check clock arcs "worst (ns)" "largest difference (ns)"]
dict for {group arcs} $groups {
  lassign $group base kind related
  set worst [tcl::mathfunc::max {*}[lmap arc $arcs {lindex $arc 2}]]
  set largest [tcl::mathfunc::max {*}[lmap arc $arcs {expr {abs([lindex $arc 1])}}]]
  puts $handle [format "%-12s %-9s %-9s %5d %10.3f %10.4f" $base $kind $related [llength $arcs] $worst $largest]
}
puts $handle ""
puts $handle [format "area %.0f um2, leakage %.1f uW" $area [expr {$leakage * 1e6}]]
puts $handle ""
if {[llength $failures]} {
  puts $handle "Result: FAIL"
  foreach message $failures {
    puts $handle "  $message"
  }
} else {
  puts $handle "Result: pass"
}
close $handle
puts "check_liberty: report in $report"
if {[llength $failures]} {
  puts "check_liberty: FAIL, [llength $failures] differences"
  exit 1
}
puts "check_liberty: [dict size $block] arcs within $tolerance ns"
