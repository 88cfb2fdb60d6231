source flow/pcc/setup.tcl
source flow/lib/scan.tcl
source flow/lib/clock.tcl
source flow/lib/reports.tcl

# From the clock tree on, wires are estimated with layer RC correlated with
# extraction.
stage::open $build/scan.odb $views ss
set reports $build/reports
stage::wire_model $signal_layers $clock_layers 1
set_routing_layers -signal $signal_layers -clock $clock_layers
checks::read_constraints $sdc $reports/sdc_read_clock.txt

# The functional constraints hold scan_en low. The flow frees it so that the
# enable is buffered and shift paths get hold repair.
unset_case_analysis [get_ports scan_en]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# clock centre
# The top of the spine, between the top row's second and third columns.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  regexp {gen_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank
  set box($bank) [$inst getBBox]
}
set spine_left [expr {[$box(5) xMax] / double($dbu)}]
set spine_right [expr {[$box(6) xMin] / double($dbu)}]
set spine_x [expr {($spine_left + $spine_right) / 2}]
set band_top [expr {[$box(5) yMax] / double($dbu)}]
set centre_y [expr {$band_top + 20.0}]

# clk_smp trunk
# Hand-placed clkbuf_16 stages run up the spine from the south pin, one
# every trunk_step um. The last one drives the wire into the clock centre,
# which is the early tap.
set trunk_master sky130_fd_sc_hd__clkbuf_16
set trunk_step 600.0
set port_net [[$block findBTerm clk_smp] getNet]
set sinks [tree::loads $port_net]
set pin_y [expr {[[[$block findBTerm clk_smp] getBBox] yMax] / double($dbu)}]
set net $port_net
set trunk {}
for {set y [expr {$pin_y + 10.0}]} {$y < $centre_y - $trunk_step / 2} {set y [expr {$y + $trunk_step}]} {
  set inst [tree::add_buffer $trunk_master clk_smp_trunk_[llength $trunk] $net [expr {$spine_x - 4.0}] $y]
  lappend trunk $inst
  set net [tree::output_net $inst]
}
set centre_net $net
tree::move_loads $sinks $centre_net

# early tap
# The divider flops, their reset synchronizer and the test muxes' clk_smp
# legs stay on the early tap. Every other clk_smp sink moves to the branch,
# whose buffer at the centre is the root of the clk_smp tree.
set dividers [lmap name [scan::divider_flops] {$block findInst $name}]
set early $dividers
foreach inst [$block getInsts] {
  if {[string match u_clk_rst/u_div_reset_sync/* [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
    lappend early $inst
  }
}
set muxes [lmap name {u_clk_rst/u_half_mux/u_cell u_clk_rst/u_sym_mux/u_cell} {$block findInst $name}]
set branch [tree::add_buffer $trunk_master clk_smp_branch $centre_net [expr {$spine_x + 8.0}] $centre_y]
set branch_net [tree::output_net $branch]
set moved {}
foreach term [tree::loads $centre_net] {
  set inst [$term getInst]
  if {$inst in $early || $inst in $muxes || $inst eq $branch} continue
  lappend moved $term
}
tree::move_loads $moved $branch_net
puts "clock: trunk of [llength $trunk] stages, [llength $moved] clk_smp sinks on the branch"

# centre cells
# Dividers, the cells between them and the muxes, and the muxes themselves
# are placed together at the centre.
set column 0
foreach inst [concat $early $muxes] {
  tree::place_at $inst [expr {$spine_x - 20.0 + 6.0 * ($column % 6)}] [expr {$centre_y + 3.0 * ($column / 6)}]
  incr column
}
foreach mux $muxes {
  set driver [tree::driver [[$mux findITerm A0] getNet]]
  tree::place_at [$driver getInst] [expr {$spine_x + 6.0 * $column}] $centre_y
  incr column
}

# divider drive
# The divider flops, the inverters behind them and the test muxes drive
# clock roots, so they take strong cells of the same function.
foreach inst $dividers {
  replace_cell [$inst getName] sky130_fd_sc_hd__dfxtp_4
}
foreach mux $muxes {
  set driver [[tree::driver [[$mux findITerm A0] getNet]] getInst]
  if {[string match *__inv_* [[$driver getMaster] getName]]} {
    replace_cell [$driver getName] sky130_fd_sc_hd__clkinv_4
  }
  replace_cell [$mux getName] sky130_fd_sc_hd__mux2_8
}

# sram clock pins
# The tree builder would give the macros a tree of their own, over a
# millimetre long. Their clock pins leave the build and hang on the
# register trees afterwards.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {clk0 clk1} {
    set term [$inst findITerm $pin]
    lappend sram_clocks $term [$term getNet]
    $term disconnect
  }
}

# forwarded clock
# The clk_sym_out buffer leaves the tree build and joins a clk_sym leaf
# near its pin afterwards.
set sym_out [$block findInst u_clk_rst/u_sym_out_buf/u_cell]
set sym_root [[[$block findInst u_clk_rst/u_sym_mux/u_cell] findITerm X] getNet]
set half_root [[[$block findInst u_clk_rst/u_half_mux/u_cell] findITerm X] getNet]
[$sym_out findITerm A] disconnect

stage::connect_supplies
set_dont_touch [get_cells [lmap inst [concat $trunk $branch] {$inst getName}]]
estimate_parasitics -placement
repair_design
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst [concat $trunk $branch] {
  $inst setPlacementStatus FIRM
}

# trees below the trunk, the branch, the divided roots and the other pins
# The builder also buffers long clock wires: leaf nets of the write side ran
# along the south channel and reached the uplink flops with 0.6 ns
# transitions at tt.
set gated {}
foreach inst [$block getInsts] {
  if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
    lappend gated [[[$inst findITerm GCLK] getNet] getName]
  }
}
set tree_nets [concat [list [$branch_net getName] [$half_root getName] [$sym_root getName] \
  [[[$block findBTerm clk_tx] getNet] getName] [[[$block findBTerm pclk] getNet] getName]] $gated]
puts "clock: trees on $tree_nets"
clock_tree_synthesis -clk_nets $tree_nets -root_buf $trunk_master \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -sink_clustering_enable -apply_ndr none -dont_use_dummy_load -repair_clock_nets

# forwarded clock onto the nearest clk_sym tree buffer
set pin_box [[$block findBTerm clk_sym_out] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 / double($dbu)}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2 / double($dbu)}]
lassign [tree::nearest_buffer $sym_root $pin_x $pin_y] nearest distance
[$sym_out findITerm A] connect [tree::output_net $nearest]
tree::place_at $sym_out $pin_x [expr {$pin_y - 10.0}]
puts [format "clock: clk_sym_out from %s, %.0f um from its pin" [$nearest getName] $distance]

# sram clock pins
# Each clock's SRAM pins are fed from its root: a clkbuf_16 beside the root
# driver, then for each pin clkbuf_16 repeaters every repeater_step um and a
# clkbuf_16 beside the pin. Once the timer sees the tree, small buffers ahead
# of each pin's last stage bring it up to its clock's mean arrival.
set repeater_step 800.0
set sram_feeds {}
set sram_roots [dict create]
foreach {term root} $sram_clocks {
  dict lappend sram_roots [$root getName] $term
}
dict for {root_name terms} $sram_roots {
  set root [$block findNet $root_name]
  set bterm [lindex [$root getBTerms] 0]
  if {$bterm ne ""} {
    set root_box [$bterm getBBox]
    lassign [list [$root_box xMin] [expr {[$root_box yMax] + 10 * $dbu}]] root_x root_y
  } else {
    lassign [[[tree::driver $root] getInst] getLocation] root_x root_y
  }
  set root_x [expr {$root_x / double($dbu)}]
  set root_y [expr {$root_y / double($dbu)}]
  set label [string map {/ _} $root_name]
  set shared [tree::add_buffer $trunk_master clk_sram_root_$label $root $root_x $root_y]
  foreach term $terms {
    set term_box [$term getBBox]
    set x [expr {([$term_box xMin] + [$term_box xMax]) / 2 / double($dbu)}]
    set y [expr {([$term_box yMin] + [$term_box yMax]) / 2 / double($dbu)}]
    set distance [expr {abs($x - $root_x) + abs($y - $root_y)}]
    set name "[[$term getInst] getName]_[[$term getMTerm] getName]"
    set name clk_sram_[string map {. _ / _ [ _ ] _ \\ {}} $name]
    set repeaters [expr {int($distance / $repeater_step)}]
    set net [tree::output_net $shared]
    for {set step 1} {$step <= $repeaters} {incr step} {
      set fraction [expr {double($step) / ($repeaters + 1)}]
      set repeater [tree::add_buffer $trunk_master ${name}_repeater_$step $net \
        [expr {$root_x + $fraction * ($x - $root_x)}] [expr {$root_y + $fraction * ($y - $root_y)}]]
      set net [tree::output_net $repeater]
    }
    set buffer [tree::add_buffer $trunk_master $name $net $x $y]
    $term connect [tree::output_net $buffer]
    lappend sram_feeds $term $buffer
    puts [format "clock: %s %.0f um from its root, %d repeaters" $name $distance $repeaters]
  }
}

# propagated clocks and port budgets after the tree
set ::clock_tree_built 1
checks::read_constraints $sdc $reports/sdc_read_clock_built.txt
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# delayed branch
# Small clock buffers between the centre and the branch buffer bring the
# mean clk_smp arrival up to the mean of the divided clocks at ss.
set delay_master sky130_fd_sc_hd__clkdlybuf4s25_1
set branch_delay_master sky130_fd_sc_hd__clkbuf_4
proc divided_gap {} {
  set smp [mean_clock_arrival clk_smp ss]
  set half [mean_clock_arrival clk_half ss]
  set sym [mean_clock_arrival clk_sym ss]
  return [list [expr {($half + $sym) / 2 - $smp}] $smp $half $sym]
}
unset_dont_touch [get_cells [$branch getName]]
for {set step 0} {$step < 12} {incr step} {
  lassign [divided_gap] gap smp half sym
  puts [format "clock: mean arrival at ss clk_smp %.3f clk_half %.3f clk_sym %.3f" $smp $half $sym]
  if {$gap < 0.1} break
  set in_net [[$branch findITerm A] getNet]
  tree::insert_delay $branch_delay_master clk_smp_branch_delay $in_net [list [$branch findITerm A]] \
    [expr {$spine_x + 8.0}] [expr {$centre_y + 3.0 * ($step + 1)}]
  estimate_parasitics -placement
}

set_dont_touch [get_cells [$branch getName]]

# gated branches
# The tree builder gives a clock gate's branch a tree of its own, which
# arrives early. Small buffers ahead of the gate bring its registers up to
# the mean clk_smp arrival.
foreach inst [$block getInsts] {
  if {![string match *sdlclkp* [[$inst getMaster] getName]]} continue
  set sinks [tree::sink_pins [[$inst findITerm GCLK] getNet]]
  for {set step 0} {$step < 8} {incr step} {
    set target [mean_clock_arrival clk_smp ss]
    set mean [tree::mean_arrival $sinks]
    puts [format "clock: %s registers at %.3f, clk_smp mean %.3f" [$inst getName] $mean $target]
    if {$mean > $target - 0.1} break
    set gate_clock [$inst findITerm CLK]
    lassign [$inst getLocation] x y
    tree::insert_delay $branch_delay_master clk_gate_delay [$gate_clock getNet] [list $gate_clock] \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu) + 3.0 * ($step + 1)}]
    estimate_parasitics -placement
  }
}

# clk_tx registers down to the write ports
# The write ports lie up to 2 mm from the write side, so their feeds arrive
# late. clk_tx has no insertion limit, so clkbuf_16 stages beside the pin,
# ahead of its register tree, bring the registers to within 0.35 ns of the
# latest write port.
set tx_net [[$block findBTerm clk_tx] getNet]
set tx_ports {}
foreach {term buffer} $sram_feeds {
  if {[[$term getMTerm] getName] eq "clk0"} {
    lappend tx_ports [get_pins [tree::pin_name $term]]
  }
}
set latest_port 0.0
foreach pin $tx_ports {
  set latest_port [expr {max($latest_port, [tree::arrival $pin])}]
}
set tx_box [[$block findBTerm clk_tx] getBBox]
set tx_x [$tx_box xMin]
set tx_y [$tx_box yMax]
for {set step 0} {$step < 12} {incr step} {
  set mean [mean_clock_arrival clk_tx ss]
  puts [format "clock: clk_tx registers at %.3f, latest write port %.3f" $mean $latest_port]
  if {$mean > $latest_port - 0.35} break
  set loads [lmap term [tree::loads $tx_net] {
    expr {[string match clk_sram_root_* [[$term getInst] getName]] ? [continue] : $term}
  }]
  set delay [tree::insert_delay $trunk_master clk_tx_delay $tx_net $loads \
    [expr {$tx_x / double($dbu)}] [expr {$tx_y / double($dbu) + 12.0 + 3.0 * $step}]]
  set tx_net [tree::output_net $delay]
  estimate_parasitics -placement
}

# sram clock pins up to their clock's mean arrival
foreach {term buffer} $sram_feeds {
  set clock [expr {[[$term getMTerm] getName] eq "clk0" ? "clk_tx" : "clk_half"}]
  set pin [get_pins [tree::pin_name $term]]
  for {set step 0} {$step < 8} {incr step} {
    set target [mean_clock_arrival $clock ss]
    set arrival [tree::mean_arrival [list $pin]]
    if {$arrival > $target - 0.1} break
    set input [$buffer findITerm A]
    lassign [$buffer getLocation] x y
    tree::insert_delay $branch_delay_master [$buffer getName]_delay [$input getNet] [list $input] \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu) + 3.0 * ($step + 1)}]
    estimate_parasitics -placement
  }
  puts [format "clock: %s at %.3f, %s mean %.3f" [tree::pin_name $term] $arrival $clock $target]
}

# matched test legs
# With test_mode high the muxes pass clk_smp. Delay cells on each A1 leg
# stand in for the divider's clock-to-output, so the divided trees start at
# the same time in both modes.
foreach mux $muxes clock {clk_half clk_sym} {
  set_case_analysis 0 [get_ports test_mode]
  set functional [mean_clock_arrival $clock ss]
  set_case_analysis 1 [get_ports test_mode]
  for {set step 0} {$step < 10} {incr step} {
    set shift [mean_clock_arrival $clock ss]
    puts [format "clock: %s mean arrival at ss %.3f in func, %.3f in shift" $clock $functional $shift]
    set gap [expr {$functional - $shift}]
    if {$gap < 0.1} break
    set master [expr {$gap > 0.4 ? $delay_master : $branch_delay_master}]
    set leg [$mux findITerm A1]
    lassign [$mux getLocation] x y
    tree::insert_delay $master ${clock}_test_delay [$leg getNet] [list $leg] \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu) + 3.0}]
    estimate_parasitics -placement
  }
}
set_case_analysis 0 [get_ports test_mode]

# setup repair at ss with the tree in place
# Hold is repaired in the next stage, one corner a session.
checks::read_constraints $sdc $reports/sdc_read_clock_built.txt
unset_case_analysis [get_ports scan_en]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
estimate_parasitics -placement
reports::timing $reports/timing_cts_before_repair.txt
repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns_percent
detailed_placement
check_placement -verbose
stage::connect_supplies
checks::supplies {VDD VSS}

estimate_parasitics -placement
reports::timing $reports/timing_cts.txt
report_clock_skew > $reports/clock_skew_cts.txt
stage::save $build/cts.odb
