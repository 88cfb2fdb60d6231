source flow/pcc/setup.tcl
set_thread_count 4

# One corner a session. With several corners loaded, the latency of the
# divided clocks mixes them, and a fast model would get the slow corner's
# clock-to-output.
set corner $::env(CORNER)
set out $build/handoff
file mkdir $out $build/logs

proc fail {message} {
  puts "FAIL: handoff: $message"
  exit 1
}

proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

proc write_text {path text} {
  set file [open $path w]
  puts -nonewline $file $text
  close $file
  puts "handoff: wrote $path"
}

# the text of one group, from its opening line to its closing brace
proc group_range {text opening} {
  set start [string first $opening $text]
  if {$start < 0} {
    fail "no '$opening' in the model"
  }
  set depth 0
  for {set index [expr {$start + [string length $opening] - 1}]} {$index < [string length $text]} {incr index} {
    switch -- [string index $text $index] {
      "\{" {incr depth}
      "\}" {
        incr depth -1
        if {$depth == 0} {
          return [list $start $index]
        }
      }
    }
  }
  fail "'$opening' is not closed in the model"
}

# write_timing_model lists the arcs of a pin in an order that can change
# between two runs on one database (the checks of presetn against pclk and
# clk_smp swapped places), so each pin's arcs are sorted by their text.
proc sort_arcs {text} {
  set runs {}
  set position 0
  while {[regexp -start $position -indices {\n *timing\(\) \{} $text match]} {
    set start [expr {[lindex $match 0] + 1}]
    set depth 0
    for {set index [expr {[lindex $match 1]}]} {$index < [string length $text]} {incr index} {
      set character [string index $text $index]
      if {$character eq "\{"} {
        incr depth
      } elseif {$character eq "\}"} {
        incr depth -1
        if {$depth == 0} break
      }
    }
    set joined 0
    if {[llength $runs]} {
      set gap [string range $text [expr {[lindex $runs end 1] + 1}] [expr {$start - 1}]]
      set joined [expr {[string trim $gap] eq ""}]
    }
    if {$joined} {
      lset runs end 1 $index
      lset runs end 2 [concat [lindex $runs end 2] [list [string range $text $start $index]]]
    } else {
      lappend runs [list $start $index [list [string range $text $start $index]]]
    }
    set position [expr {$index + 1}]
  }
  foreach run [lreverse $runs] {
    lassign $run start end arcs
    set text [string replace $text $start $end [join [lsort $arcs] \n]]
  }
  return $text
}

proc values {numbers} {
  return "(\"[join [lmap number $numbers {format %.5f $number}] {, }]\")"
}

# cell library and extraction rules of each corner
set corners {
  ss {ss_100C_1v60 max}
  tt {tt_025C_1v80 nom}
  ff {ff_n40C_1v95 min}
}
if {![dict exists $corners $corner]} {
  fail "CORNER must be one of [dict keys $corners]"
}
lassign [dict get $corners $corner] condition rules
set rules_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
set model_sdc $out/pcc_model.sdc
foreach path [list $build/final.odb $rules_file $model_sdc] {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
}

read_db $build/final.odb
read_liberty $kit::root/$kit::cells/lib/${kit::cells}__$condition.lib
# The macro has a typical view only. The run-time copies differ in their
# library names alone, so the typical corner reads the slow corner's copy.
read_liberty $views/[kit::sram_liberty_name [expr {$corner eq "ff" ? "ff" : "ss"}]]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# outline of the L, in um
set outline {}
set points [[$block getDieAreaPolygon] getPoints]
for {set index 0} {$index < [$points size]} {incr index} {
  set point [list [expr {[[$points get $index] getX] / double($dbu)}] [expr {[[$points get $index] getY] / double($dbu)}]]
  if {$point ne [lrange $outline end-1 end] && ($index < [$points size] - 1 || $point ne [lrange $outline 0 1])} {
    lappend outline {*}$point
  }
}
set outline_area 0.0
foreach {x0 y0} $outline {x1 y1} [concat [lrange $outline 2 end] [lrange $outline 0 1]] {
  set outline_area [expr {$outline_area + ($x0 * $y1 - $x1 * $y0) / 2.0}]
}
set outline_area [expr {abs($outline_area)}]

if {$corner eq "ss"} {
  # abstract
  # write_abstract_lef obstructs the bounding box on every layer, the notch
  # included. The obstructions are drawn again on the L, from li1 to met4,
  # and met5 keeps only the supply pins.
  set raw_lef $build/logs/handoff_abstract.lef
  write_abstract_lef -bloat_occupied_layers $raw_lef
  set lef [read_text $raw_lef]
  set polygon "POLYGON [lmap value $outline {string trimright [string trimright [format %.3f $value] 0] .}] ;"
  set obstruction "  OBS\n"
  foreach layer {li1 met1 met2 met3 met4} {
    append obstruction "    LAYER $layer ;\n      $polygon\n"
  }
  append obstruction "    # The kit's technology LEF has no overlap layer, so a reader may warn\n"
  append obstruction "    # and drop this shape. It comes last, so that nothing else is lost.\n"
  append obstruction "    LAYER OVERLAP ;\n      $polygon\n  END\nEND pcc"
  if {![regsub {  OBS\n.*?\n  END\nEND pcc} $lef $obstruction lef]} {
    fail "no obstruction in the abstract"
  }
  write_text $out/pcc.lef "# written by flow/pcc/handoff.tcl with write_abstract_lef on the final database\n$lef"

  # netlists
  # Fill, decap and taps are physical only. Antenna diodes stay, since they
  # load their nets in the SPEF.
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $out/pcc.v
  write_verilog -include_pwr_gnd $out/pcc_physical.v
  puts "handoff: wrote $out/pcc.v and $out/pcc_physical.v"
}

# parasitics
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $rules_file
write_spef $out/pcc_$corner.spef
read_spef $out/pcc_$corner.spef

# timing model
read_sdc $model_sdc
set raw $build/logs/handoff_model_$corner.lib
write_timing_model -library_name pcc_$corner -cell_name pcc $raw
set model [read_text $raw]

# leakage of the block
report_power -digits 6 > $build/logs/handoff_power_$corner.txt
set power [read_text $build/logs/handoff_power_$corner.txt]
if {![regexp -line {^Total\s+\S+\s+\S+\s+(\S+)} $power -> total_leakage]} {
  fail "no leakage in the power report of $corner"
}

# ports whose arcs pass through a macro
set sram_pins [dict create]
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $sram_master"]] {
  dict set sram_pins [get_full_name $pin] 1
}
set through_sram {}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  if {[get_property $port direction] eq "input"} {
    set ends [get_fanout -from $port -endpoints_only -flat]
  } else {
    set ends [get_fanin -to $port -startpoints_only -flat]
  }
  foreach pin $ends {
    if {[dict exists $sram_pins [get_full_name $pin]]} {
      lappend through_sram [get_full_name $port]
      break
    }
  }
}

# checks against the divided clocks
# write_timing_model keeps only the checks against clocks that enter on a
# port. Every edge of clk_half and clk_sym comes on a rising edge of clk_smp,
# so their checks at an input are measured here, as write_timing_model
# measures, and go on the clk_smp arcs. An input with no clock starts at
# time zero and meets every register only with the default arrival clock.
set inner_clocks {}
foreach clock [all_clocks] {
  set sources [$clock sources]
  if {[llength $sources] && ![get_property [lindex $sources 0] is_port]} {
    lappend inner_clocks $clock
  }
}
set inner_names [lmap clock $inner_clocks {get_full_name $clock}]
sta::set_use_default_arrival_clock 1
set inputs [all_inputs -no_clocks]
set_input_delay 0 $inputs
set inner [dict create]
foreach port $inputs {
  foreach rf {rise fall} {
    foreach path_delay {max min} {
      foreach end [find_timing_paths -${rf}_from $port -to $inner_clocks -path_delay $path_delay -group_path_count 100000 -endpoint_path_count 1] {
        set arrival [sta::time_sta_ui [$end data_arrival_time]]
        set latency [sta::time_sta_ui [$end target_clk_delay]]
        set margin [sta::time_sta_ui [$end margin]]
        set figure [expr {$path_delay eq "max" ? $arrival - $latency + $margin : $latency - $arrival + $margin}]
        set key [list [get_full_name $port] [$end check_role] $rf]
        if {![dict exists $inner $key] || $figure > [dict get $inner $key]} {
          dict set inner $key $figure
        }
      }
    }
  }
}
unset_input_delay $inputs
sta::set_use_default_arrival_clock 0

# clock-to-output
# write_timing_model takes the load of a table as the whole load on the
# port's driver, which leaves out the block's own port wire (10 to 30 ps at
# 20 fF). It also relates no arc to a clock that starts inside the block, so
# status and the scan outputs of chains that end on clk_half or clk_sym get
# none, and clk_sym_out gets arcs from itself. Every output is timed here
# instead, at each load of its table, from the clock edge that launches it.
# An output of clk_half or clk_sym counts from the clk_smp edge that comes
# with that clock's edge.
set outputs [all_outputs]
set launches [dict create]
foreach clock [all_clocks] {
  set name [get_full_name $clock]
  if {$name eq "clk_sym_out"} continue
  set related [expr {$name in $inner_names ? "clk_smp" : $name}]
  set_output_delay 0 -clock $clock $outputs
  foreach end [find_timing_paths -fall_from $clock -to $outputs -group_path_count 100000 -endpoint_path_count 1] {
    fail "[get_full_name [$end pin]] is launched on a falling edge of $name"
  }
  foreach end [find_timing_paths -rise_from $clock -to $outputs -group_path_count 100000 -endpoint_path_count 1] {
    set port [get_full_name [$end pin]]
    if {[dict exists $launches $port]} {
      fail "$port is launched by both [lindex [dict get $launches $port] 0] and $name"
    }
    dict set launches $port [list $related [$clock time rise] [$clock time rise]]
  }
}
unset_output_delay $outputs

# The forwarded clock is no data path for the timer. Its rise comes with a
# rise of clk_sym and its fall with a fall.
set clk_sym [sta::find_clock clk_sym]
dict set launches clk_sym_out [list clk_smp [$clk_sym time rise] [$clk_sym time fall]]

foreach port [lmap pin $outputs {get_full_name $pin}] {
  lassign [group_range $model "pin(\"$port\") \{"] start end
  if {[regexp {timing_type : (combinational\w*|three_state\w*)} [string range $model $start $end] -> kind]} {
    fail "$port has a $kind arc, which the model does not carry"
  }
}

# A load is timed right only once the SPEF is read again after it is set.
set loads {0.0005 0.002 0.005 0.01 0.02 0.05 0.1 0.2}
set measured [dict create]
foreach load $loads {
  set_load $load [all_outputs]
  read_spef $out/pcc_$corner.spef
  dict for {port launch} $launches {
    lassign $launch related rise fall
    set pin [sta::find_pin $port]
    foreach rf {rise fall} {
      set edge [sta::time_sta_ui [set $rf]]
      dict lappend measured [list $port cell_$rf] [expr {[get_property $pin arrival_max_$rf] - $edge}]
      dict lappend measured [list $port ${rf}_transition] [get_property [get_ports $port] slew_max_$rf]
    }
  }
}

# output tables
set template "  lu_table_template(output_load) {
    variable_1 : total_output_net_capacitance;
    index_1[values $loads];
  }
"
regsub -all {  lu_table_template\(template_\d+\) \{[^\}]*\}\n} $model "" model
set cell_start [string first "  cell (\"pcc\") \{" $model]
if {$cell_start < 0} {
  fail "no cell pcc in the model"
}
set model [string replace $model $cell_start $cell_start "$template "]
dict for {port launch} $launches {
  lassign [group_range $model "pin(\"$port\") \{"] start end
  if {![regexp {capacitance : ([0-9.]+);} [string range $model $start $end] -> capacitance]} {
    fail "no capacitance on $port in the model"
  }
  set group "pin(\"$port\") {
      direction : output;
      capacitance : $capacitance;
      timing() {
        related_pin : \"[lindex $launch 0]\";
        timing_type : rising_edge;
"
  foreach table {cell_rise rise_transition cell_fall fall_transition} {
    append group "        $table\(output_load) {
          values[values [dict get $measured [list $port $table]]];
        }
"
  }
  append group "      }
    }"
  set model [string replace $model $start $end $group]
}
if {[string first template_ $model] >= 0} {
  fail "a table of write_timing_model is left in the model"
}

# divided clock checks
# Each goes on the clk_smp arc of its kind, which keeps the larger figure,
# or on a new arc where write_timing_model gave none.
set added [dict create]
dict for {key figure} $inner {
  lassign $key port kind rf
  dict set added [list $port $kind] $rf $figure
}
dict for {key figures} $added {
  lassign $key port kind
  set written [dict get {setup setup_rising hold hold_rising recovery setup_rising removal hold_rising} $kind]
  lassign [group_range $model "pin(\"$port\") \{"] start end
  set group [string range $model $start $end]
  set at [string first "related_pin : \"clk_smp\";\n        timing_type : $written;\n" $group]
  if {$at >= 0} {
    set stop [string first "\n      \}" $group $at]
    set body [string range $group $at $stop]
    dict for {rf figure} $figures {
      if {![regexp [string cat $rf {_constraint\(scalar\) \{\s*values\("([-0-9.]+)"\)}] $body match value]} {
        fail "$port: no $rf constraint on its clk_smp $kind arc"
      }
      if {$figure > $value} {
        set body [string map [list $match [string map [list "\"$value\"" "\"[format %.5f $figure]\""] $match]] $body]
      }
    }
    set group [string replace $group $at $stop $body]
    set model [string replace $model $start $end $group]
    continue
  }
  set arc "      timing() {
        related_pin : \"clk_smp\";
        timing_type : ${kind}_rising;
"
  dict for {rf figure} $figures {
    append arc "        ${rf}_constraint(scalar) {
          values(\"[format %.5f $figure]\");
        }
"
  }
  append arc "      }
"
  set line [expr {[string last \n $model $end] + 1}]
  set model "[string range $model 0 [expr {$line - 1}]]$arc[string range $model $line end]"
}

# resets
# The reset pins end at the asynchronous inputs of their synchronizers, so
# their checks are recovery and removal, which write_timing_model names
# setup and hold.
foreach port $asynchronous_inputs {
  lassign [group_range $model "pin(\"$port\") \{"] start end
  set group [string range $model $start $end]
  set count [regsub -all {timing_type : setup_rising;} $group {timing_type : recovery_rising;} group]
  incr count [regsub -all {timing_type : hold_rising;} $group {timing_type : removal_rising;} group]
  if {$count == 0} {
    fail "no check on $port in the model"
  }
  set model [string replace $model $start $end $group]
}

# area, leakage and the divided clock
if {![regexp -line {leakage_power_unit\s*:\s*"?1([pnum]?)W"?;} $model -> prefix]} {
  fail "no leakage_power_unit in the model"
}
set watts [dict get {p 1e-12 n 1e-9 u 1e-6 m 1e-3 {} 1.0} $prefix]
set cell_attributes [format "    area : %.3f;
    is_macro_cell : true;
    cell_leakage_power : %.0f;
    generated_clock (clk_sym_out) {
      clock_pin : \"clk_sym_out\";
      master_pin : \"clk_smp\";
      divided_by : 4;
    }
" $outline_area [expr {$total_leakage / $watts}]]
if {![regsub {    area : [0-9.]+ *;?\n    is_macro_cell : true;\n} $model $cell_attributes model]} {
  fail "no area and macro lines in the model"
}
if {![regsub {comment *: "";} $model "comment : \"Fengcheng-PCC timing model at $condition\";" model]} {
  fail "no comment attribute in the model"
}

set estimates "The leakage of the eight SRAM macros within cell_leakage_power is an estimate, because it rests on the macro's typical-only view."
if {[llength $through_sram]} {
  append estimates " So are the arcs of [join $through_sram {, }], which pass through a macro."
} else {
  append estimates " No port arc passes through a macro."
}
set estimates [string trimright [regsub -all {(.{1,72})(\s+|$)} $estimates "\\1\n * "] " *\n"]
set notes [subst {/* written by flow/pcc/handoff.tcl with write_timing_model on the final database */
/*
 * The block pcc in the functional mode at $condition, with parasitics
 * extracted by [file tail $rules_file].
 *
 * Every arc counts from or to an ideal edge at the port. Drivers, loads,
 * budgets, derates and clock uncertainty are left to the parent. A
 * clock-to-output table gives the latest arrival for the load beyond the
 * block's own port wire, so hold at the parent is checked with the ff model.
 *
 * clk_sym_out is clk_smp divided by 4. Its rise and the status outputs count
 * from the clk_smp edge that raises it, and its fall from the edge that
 * lowers it. Checks at the inputs against clk_half and clk_sym sit on the
 * clk_smp arcs. The reset pins carry recovery and removal against the
 * clocks of their synchronizers. The area is that of the L-shaped outline.
 *
 * $estimates
 */
}]
write_text $out/pcc_$corner.lib "$notes[sort_arcs $model]"
