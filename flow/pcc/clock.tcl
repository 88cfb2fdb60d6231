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
set trunk_master sky130_fd_sc_hd__clkbuf_16

# clock centre
# The centroid of the clk_half and clk_sym registers, the two trees that
# start late behind the dividers. The dividers, the test muxes and the root
# of every clk_smp branch sit there, and clk_smp enters at the notch's inner
# corner, close to it. The clk_smp branch is delayed to match anyway, so
# its longer reach costs nothing.
set muxes [lmap name {u_clk_rst/u_half_mux/u_cell u_clk_rst/u_sym_mux/u_cell} {$block findInst $name}]
set port_net [[$block findBTerm clk_smp] getNet]
set registers {}
foreach mux $muxes {
  foreach term [tree::loads [[$mux findITerm X] getNet]] {
    if {[[$term getMTerm] getName] eq "CLK"} {
      lappend registers $term
    }
  }
}
lassign [tree::centroid $registers] centre_x centre_y
puts [format "clock: centre at %.0f %.0f, centroid of %d registers" $centre_x $centre_y [llength $registers]]

# clk_smp trunk
# clkbuf_16 stages at most trunk_step um apart, the first beside the pin,
# each driving the wire to the next. The last one drives the early tap.
set trunk_step 900.0
set pin_box [[$block findBTerm clk_smp] getBBox]
set pin_x [expr {[$pin_box xMin] / double($dbu) - 6.0}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
set trunk_length [expr {abs($centre_x - $pin_x) + abs($centre_y - $pin_y)}]
set stages [expr {int(ceil($trunk_length / $trunk_step))}]
set sinks [tree::loads $port_net]
set net $port_net
set trunk {}
for {set stage 1} {$stage <= $stages} {incr stage} {
  set fraction [expr {double($stage - 1) / $stages}]
  set inst [tree::add_buffer $trunk_master clk_smp_trunk_[llength $trunk] $net \
    [expr {$pin_x + $fraction * ($centre_x - $pin_x)}] [expr {$pin_y + $fraction * ($centre_y - $pin_y)}]]
  lappend trunk $inst
  set net [tree::output_net $inst]
}
set centre_net $net
tree::move_loads $sinks $centre_net
puts [format "clock: trunk of %d stages over %.0f um" $stages $trunk_length]

# early tap
# The divider flops, their reset synchronizer and the test muxes' clk_smp
# legs stay on the early tap. Every other clk_smp sink moves to the branch.
set dividers [lmap name [scan::divider_flops] {$block findInst $name}]
set early $dividers
foreach inst [$block getInsts] {
  if {[string match u_clk_rst/u_div_reset_sync/* [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
    lappend early $inst
  }
}
set branch [tree::add_buffer $trunk_master clk_smp_branch $centre_net $centre_x $centre_y]
set branch_net [tree::output_net $branch]
set moved {}
foreach term [tree::loads $centre_net] {
  set inst [$term getInst]
  if {$inst in $early || $inst in $muxes || $inst eq $branch} continue
  lappend moved $term
}
tree::move_loads $moved $branch_net
puts "clock: [llength $moved] clk_smp sinks on the branch"

# divider drive
# The divider flops, the inverters behind them and the test muxes drive
# clock roots, so they take strong cells of the same function.
set inverters {}
foreach mux $muxes {
  set driver [[tree::driver [[$mux findITerm A0] getNet]] getInst]
  if {[string match *__inv_* [[$driver getMaster] getName]]} {
    replace_cell [$driver getName] sky130_fd_sc_hd__clkinv_4
  }
  lappend inverters $driver
  replace_cell [$mux getName] sky130_fd_sc_hd__mux2_8
}
foreach inst $dividers {
  replace_cell [$inst getName] sky130_fd_sc_hd__dfxtp_4
}

# centre cells
# Branch, dividers, their synchronizer, inverters and muxes are fixed side
# by side at the centre, so that the legaliser moves other cells and not
# these. Sign 1 lost 0.4 ns where the muxes were pushed 300 um away. The
# trunk's last stage is fixed there too when the pin is too far for one.
set centre_cells [concat $branch $early $inverters $muxes]
if {$stages > 1} {
  lappend centre_cells [lindex $trunk end]
}
set column 0
foreach inst $centre_cells {
  tree::place_fixed $inst [expr {$centre_x - 30.0 + 15.0 * ($column % 5)}] [expr {$centre_y - 5.44 + 2.72 * ($column / 5)}]
  incr column
}

# divider logic
# The gates around the divider flops load their outputs. Placed beside
# them, they leave the flops a few femtofarads to drive.
foreach flop $dividers {
  set terms [concat [tree::loads [[$flop findITerm Q] getNet]] [list [tree::driver [[$flop findITerm D] getNet]]]]
  foreach term $terms {
    if {$term eq ""} continue
    set inst [$term getInst]
    if {$inst in $centre_cells || [[$inst getMaster] isBlock]} continue
    tree::place_at $inst [expr {$centre_x - 30.0 + 15.0 * ($column % 5)}] [expr {$centre_y - 5.44 + 2.72 * ($column / 5)}]
    incr column
  }
}

# sram clock pins
# The tree builder would give the macros a tree of their own, over a
# millimetre long. Their clock pins leave the build and are fed from their
# clock roots afterwards.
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

# clk_smp quadrants
# One tree over the 2,900 branch sinks took seven levels in sign 1. Each
# quadrant around their centroid gets a tree of its own, near the size of
# the clk_sym tree, which took four.
set far 1e6
lassign [tree::centroid [tree::loads $branch_net]] middle_x middle_y
set quadrants [list south_west -$far -$far $middle_x $middle_y south_east $middle_x -$far $far $middle_y \
  north_west -$far $middle_y $middle_x $far north_east $middle_x $middle_y $far $far]
set quadrant_nets [tree::split_regions $branch_net clk_smp_quadrant $trunk_master $quadrants \
  [expr {$centre_x - 30.0}] [expr {$centre_y + 5.44}]]

# clock gates on the branch
# A gate's registers hang one tree below the gate. Fed from a quadrant's
# leaf, they were the latest clk_smp sinks by 0.3 ns, so the gate takes the
# branch net and is delayed up to the mean afterwards. A gate drives the
# wire to the root of its own tree, which an sdlclkp_1 took 0.72 ns to do
# in sign 19, and the configuration's tree of 520 registers came out
# 0.39 ns later than the quadrants, so every gate takes the sdlclkp_4.
foreach inst [$block getInsts] {
  if {![string match *sdlclkp* [[$inst getMaster] getName]]} continue
  replace_cell [$inst getName] sky130_fd_sc_hd__sdlclkp_4
  if {[[$inst findITerm CLK] getNet] in $quadrant_nets} {
    tree::move_loads [list [$inst findITerm CLK]] $branch_net
  }
}

# divided quadrants
# One tree over each divided clock took four levels below the test mux, one
# of them driving 18 leaves and 320 fF. Quadrants around the clock's own
# sinks, each with a buffer beside the mux, take three.
set divided_nets {}
foreach root [list $half_root $sym_root] label {clk_half clk_sym} {
  lassign [tree::centroid [tree::loads $root]] middle_x middle_y
  lassign [tree::location [[tree::driver $root] getInst]] mux_x mux_y
  set boxes [list south_west -$far -$far $middle_x $middle_y south_east $middle_x -$far $far $middle_y \
    north_west -$far $middle_y $middle_x $far north_east $middle_x $middle_y $far $far]
  dict set divided_nets $label [tree::split_regions $root ${label}_quadrant $trunk_master $boxes \
    [expr {$mux_x - 30.0}] [expr {$mux_y + 8.16 + 2.72 * [llength $divided_nets]}]]
}

# clk_tx regions
# The write side lies in the south channel and the rest of clk_tx above the
# band. In one tree, leaf buffers of the channel's registers were placed
# above the band, 1.1 mm from their sinks.
set band_top 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set band_top [expr {max($band_top, [[$inst getBBox] yMax] / double($dbu))}]
  }
}
set tx_net [[$block findBTerm clk_tx] getNet]
set tx_box [[$block findBTerm clk_tx] getBBox]
set tx_nets [tree::split_regions $tx_net clk_tx_region $trunk_master \
  [list band -$far -$far $far $band_top above -$far $band_top $far $far] \
  [expr {[$tx_box xMin] / double($dbu)}] [expr {[$tx_box yMax] / double($dbu) + 8.0}]]

# pclk port
# The APB registers lie over a millimetre from the pclk pin, a load the
# port's driver cannot carry. A clkbuf_16 beside the pin takes it.
set pclk_term [$block findBTerm pclk]
set pclk_box [$pclk_term getBBox]
set pclk_buffer [tree::add_buffer $trunk_master clk_pclk_port [$pclk_term getNet] \
  [expr {[$pclk_box xMin] / double($dbu)}] [expr {[$pclk_box yMax] / double($dbu) + 8.0}]]
tree::move_loads [lmap term [tree::loads [$pclk_term getNet]] {expr {[$term getInst] eq $pclk_buffer ? [continue] : $term}}] \
  [tree::output_net $pclk_buffer]

# pclk gates
# The shadows' gate takes pclk from a clkbuf_16 of its own beside the pin,
# so that its registers hang one tree below the gate, as the other APB
# registers hang one tree below the port buffer.
set pclk_gates {}
foreach term [tree::loads [tree::output_net $pclk_buffer]] {
  if {[string match *sdlclkp* [[[$term getInst] getMaster] getName]]} {
    lappend pclk_gates $term
  }
}
set pclk_gate_buffers {}
if {[llength $pclk_gates]} {
  set pclk_gate_buffer [tree::add_buffer $trunk_master clk_pclk_gates [$pclk_term getNet] \
    [expr {[$pclk_box xMin] / double($dbu) + 15.0}] [expr {[$pclk_box yMax] / double($dbu) + 8.0}]]
  tree::move_loads $pclk_gates [tree::output_net $pclk_gate_buffer]
  lappend pclk_gate_buffers $pclk_gate_buffer
}

set region_nets [concat $quadrant_nets [dict get $divided_nets clk_half] [dict get $divided_nets clk_sym] $tx_nets]
set region_buffers [concat [lmap net $region_nets {[tree::driver $net] getInst}] $pclk_buffer $pclk_gate_buffers]
stage::connect_supplies
set_dont_touch [get_cells [lmap inst [concat $trunk $branch $region_buffers] {$inst getName}]]
estimate_parasitics -placement
repair_design
source $views/npc_padding.tcl
detailed_placement
foreach inst [concat $trunk $branch $region_buffers] {
  $inst setPlacementStatus FIRM
}

# trees below the quadrants, the divided roots and the other pins
# Clusters of up to 16 sinks within 70 um halve the builder's own choice of
# 10, which saves a level, and keep a leaf net near 80 fF, about 0.1 ns of
# transition at tt against the 0.15 ns limit.
set gated {}
foreach inst [$block getInsts] {
  if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
    lappend gated [[[$inst findITerm GCLK] getNet] getName]
  }
}
set tree_nets [concat [lmap net $region_nets {$net getName}] [list [[tree::output_net $pclk_buffer] getName]] $gated]
puts "clock: trees on $tree_nets"
clock_tree_synthesis -clk_nets $tree_nets -root_buf $trunk_master \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 70 \
  -apply_ndr none -dont_use_dummy_load -repair_clock_nets

# forwarded clock onto the nearest clk_sym tree buffer
set pin_box [[$block findBTerm clk_sym_out] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 / double($dbu)}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2 / double($dbu)}]
lassign [tree::nearest_buffer $sym_root $pin_x $pin_y] nearest distance
[$sym_out findITerm A] connect [tree::output_net $nearest]
tree::place_at $sym_out $pin_x [expr {$pin_y - 10.0}]
puts [format "clock: clk_sym_out from %s, %.0f um from its pin" [$nearest getName] $distance]

# sinks left on branch points
# The builder hangs a lone sink on the branch point above it, a level
# ahead of its tree. Such registers led their clk_smp quadrant by 0.45 ns
# and broke the skew and crossing limits, so they move to the nearest leaf
# buffer of the same tree.
set lifted 0
foreach root [concat $region_nets [list [tree::output_net $pclk_buffer]] [lmap name $gated {$block findNet $name}]] {
  set leaves {}
  set early_sinks {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set buffers 0
    set sinks {}
    foreach term [tree::loads $net] {
      if {[string match *clkbuf* [[[$term getInst] getMaster] getName]]} {
        incr buffers
        lappend pending [tree::output_net [$term getInst]]
      } else {
        lappend sinks $term
      }
    }
    if {!$buffers && [llength $sinks]} {
      lappend leaves [[tree::driver $net] getInst]
    } elseif {$buffers} {
      lappend early_sinks {*}$sinks
    }
  }
  foreach term $early_sinks {
    lassign [tree::location [$term getInst]] x y
    set nearest ""
    foreach leaf $leaves {
      lassign [tree::location $leaf] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$nearest eq "" || $distance < $best} {
        set nearest $leaf
        set best $distance
      }
    }
    if {$nearest ne ""} {
      tree::move_loads [list $term] [tree::output_net $nearest]
      incr lifted
    }
  }
}
puts "clock: $lifted sinks moved from branch points to leaf buffers"

# far clk_tx sinks
# The builder left four write-side registers on a leaf 530 um away, in the
# region above the band that it did not cluster, and their clock pins read
# 192 ps of transition at tt against 150 ps in run sign 4. Sinks more than
# far_sink_distance um from their leaf buffer take a buffer of the leaf's
# kind of their own, fed from the leaf's input net, so they stay at the
# leaf's level. Far sinks of one leaf within that distance of each other
# share one such buffer.
set far_sink_distance 140.0
set far_buffers 0
foreach root $tx_nets {
  set pending [list $root]
  set leaves {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set buffers 0
    foreach term [tree::loads $net] {
      if {[string match *clkbuf* [[[$term getInst] getMaster] getName]]} {
        incr buffers
        lappend pending [tree::output_net [$term getInst]]
      }
    }
    if {!$buffers && $net ne $root} {
      lappend leaves [[tree::driver $net] getInst]
    }
  }
  foreach leaf $leaves {
    lassign [tree::location $leaf] leaf_x leaf_y
    set far_terms {}
    foreach term [tree::loads [tree::output_net $leaf]] {
      lassign [tree::location [$term getInst]] x y
      if {abs($x - $leaf_x) + abs($y - $leaf_y) > $far_sink_distance} {
        lappend far_terms $term
      }
    }
    set group 0
    while {[llength $far_terms]} {
      lassign [tree::location [[lindex $far_terms 0] getInst]] seed_x seed_y
      set near {}
      set rest {}
      foreach term $far_terms {
        lassign [tree::location [$term getInst]] x y
        if {abs($x - $seed_x) + abs($y - $seed_y) <= $far_sink_distance} {
          lappend near $term
        } else {
          lappend rest $term
        }
      }
      set far_terms $rest
      lassign [tree::centroid $near] x y
      set buffer [tree::add_buffer [[$leaf getMaster] getName] [$leaf getName]_far_$group \
        [[$leaf findITerm A] getNet] $x $y]
      tree::move_loads $near [tree::output_net $buffer]
      puts [format "clock: %d sinks of %s moved to %s at %.0f %.0f" [llength $near] [$leaf getName] [$buffer getName] $x $y]
      incr group
      incr far_buffers
    }
  }
}
puts "clock: $far_buffers leaf buffers for far clk_tx sinks"

# sram clock pins
# Each pin gets a line of its own from its clock's root: a clkbuf_16 beside
# the root driver feeds a clkbuf_16 for each line there, which drives
# clkbuf_16 repeaters at most repeater_step um apart and a clkbuf_16 beside
# the pin, about as many stages as the register tree below the root. A
# clkbuf_16 stage costs about 0.8 ns/pF of load beyond its own 0.3 ns, so
# repeaters 700 um apart made the far clk1 lines the latest clk_half pins.
# One
# buffer that drove all eight lines carried 450 fF in sign 1, and eight
# line buffers on the test mux's output slowed clk_half by 0.16 ns.
set repeater_step 1400.0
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
    lassign [list [$root_box xMin] [expr {[$root_box yMax] + 12 * $dbu}]] root_x root_y
  } else {
    lassign [[[tree::driver $root] getInst] getLocation] root_x root_y
  }
  set root_x [expr {$root_x / double($dbu)}]
  set root_y [expr {$root_y / double($dbu)}]
  set label [string map {/ _} $root_name]
  set shared [tree::add_buffer $trunk_master clk_sram_root_$label $root $root_x [expr {$root_y + 2.72}]]
  set index 0
  foreach term $terms {
    set term_box [$term getBBox]
    set x [expr {([$term_box xMin] + [$term_box xMax]) / 2 / double($dbu)}]
    set y [expr {([$term_box yMin] + [$term_box yMax]) / 2 / double($dbu)}]
    set distance [expr {abs($x - $root_x) + abs($y - $root_y)}]
    set name "[[$term getInst] getName]_[[$term getMTerm] getName]"
    set name clk_sram_[string map {. _ / _ [ _ ] _ \\ {}} $name]
    set feed [tree::add_buffer $trunk_master ${name}_feed [tree::output_net $shared] \
      [expr {$root_x + 12.0 * ($index % 4)}] [expr {$root_y + 2.72 * (2 + $index / 4)}]]
    incr index
    set repeaters [expr {max(0, int(ceil($distance / $repeater_step)) - 1)}]
    set net [tree::output_net $feed]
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

# leaf buffer sizes
# The builder takes clkbuf_16 for nearly every buffer, though a leaf drives
# 25 to 60 fF, and a clkbuf_16 leaf burns about twice the internal power of
# a clkbuf_8. Each leaf that it made takes the smallest clkbuf whose sinks
# see at most leaf_slew ns of transition at ss on this estimate. 0.18 ns at
# ss read about 0.12 ns at tt on the extracted trees of run sign 18, against
# the 0.15 ns limit at tt. The levels above keep their size: sized the same
# way, they slowed the quadrant trees by 0.75 ns.
set leaf_slew 0.18
set leaf_sizes {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set sized [dict create]
set pending [lmap name $tree_nets {$block findNet $name}]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach term [tree::loads $net] {
    set inst [$term getInst]
    if {![string match clkbuf_* [$inst getName]] || ![string match *clkbuf* [[$inst getMaster] getName]]} continue
    set loads [tree::loads [tree::output_net $inst]]
    set inner [lmap load $loads {expr {[string match *clkbuf* [[[$load getInst] getMaster] getName]] ? $load : [continue]}}]
    if {[llength $inner]} {
      lappend pending [tree::output_net $inst]
      continue
    }
    set pins [lmap load $loads {get_pins [tree::pin_name $load]}]
    foreach master $leaf_sizes {
      replace_cell [$inst getName] $master
      set worst 0.0
      foreach pin $pins {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
      if {$worst <= $leaf_slew} break
    }
    dict incr sized [[$inst getMaster] getName]
  }
}
puts "clock: leaf buffers sized by their sinks: $sized"
estimate_parasitics -placement

set delay_master sky130_fd_sc_hd__clkdlybuf4s25_1
set branch_delay_master sky130_fd_sc_hd__clkbuf_4

# trees before balancing, kept apart for debugging the reports
write_db $build/cts_trees.odb

# quadrants and regions of one clock
# The builder balances each tree on its own, so the trees of one clock can
# differ by a buffer stage. Small buffers ahead of an early tree's buffer
# bring its mean arrival up to the latest tree of its clock, as it was
# before any delay. A target taken again after each step rose with every
# delay, since one clkbuf_4 adds about 0.2 ns, and lifted clk_smp by 0.5 ns.
foreach group [list $quadrant_nets [dict get $divided_nets clk_half] [dict get $divided_nets clk_sym] $tx_nets] {
  set sinks [dict create]
  foreach net $group {
    dict set sinks $net [tree::sink_pins $net]
  }
  set latest ""
  for {set step 0} {$step < 8} {incr step} {
    set means [dict create]
    dict for {net pins} $sinks {
      dict set means $net [tree::mean_arrival $pins]
    }
    if {$latest eq ""} {
      set latest [tcl::mathfunc::max {*}[dict values $means]]
    }
    set early {}
    dict for {net mean} $means {
      puts [format "clock: %s at %.3f, latest tree %.3f" [$net getName] $mean $latest]
      if {$mean < $latest - 0.12} {
        lappend early $net
      }
    }
    if {![llength $early]} break
    foreach net $early {
      set buffer [[tree::driver $net] getInst]
      set input [$buffer findITerm A]
      lassign [tree::location $buffer] x y
      unset_dont_touch [get_cells [$buffer getName]]
      tree::insert_delay $branch_delay_master [$buffer getName]_delay [$input getNet] [list $input] \
        $x [expr {$y + 2.72 * ($step + 1)}]
      set_dont_touch [get_cells [$buffer getName]]
    }
    estimate_parasitics -placement
  }
}

# gated branches
# The tree builder gives a clock gate's branch a tree of its own. On the
# clk_smp branch it arrives early, and small buffers ahead of the gate bring
# its registers up to the mean of the quadrant registers, before the branch
# is aligned to the divided clocks. A pclk gate's registers are brought to
# within 0.1 ns of the other pclk registers, by buffers ahead of whichever
# of the two trees is early. pclk has no insertion limit. A gated tree that
# stays further than gate_window ns from its reference stops the stage.
set gate_window 0.3
set pclk_root [tree::output_net $pclk_buffer]
set quadrant_sinks [concat {*}[lmap net $quadrant_nets {tree::sink_pins $net}]]
foreach inst [$block getInsts] {
  if {![string match *sdlclkp* [[$inst getMaster] getName]]} continue
  set sinks [tree::sink_pins [[$inst findITerm GCLK] getNet]]
  set on_pclk [expr {[[$inst findITerm CLK] getNet] in [lmap buffer $pclk_gate_buffers {tree::output_net $buffer}]}]
  set reference [expr {$on_pclk ? [tree::sink_pins $pclk_root] : $quadrant_sinks}]
  for {set step 0} {$step < 8} {incr step} {
    set mean [tree::mean_arrival $sinks]
    set target [tree::mean_arrival $reference]
    puts [format "clock: %s registers at %.3f, ungated registers %.3f" [$inst getName] $mean $target]
    if {abs($mean - $target) < 0.1 || ($mean > $target && !$on_pclk)} break
    if {$mean > $target} {
      set late_input [$pclk_buffer findITerm A]
      unset_dont_touch [get_cells [$pclk_buffer getName]]
      lassign [$pclk_buffer getLocation] x y
      tree::insert_delay $branch_delay_master clk_pclk_delay [$late_input getNet] [list $late_input] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu) + 3.0 * ($step + 1)}]
      set_dont_touch [get_cells [$pclk_buffer getName]]
    } else {
      set gate_clock [$inst findITerm CLK]
      lassign [$inst getLocation] x y
      tree::insert_delay $branch_delay_master clk_gate_delay [$gate_clock getNet] [list $gate_clock] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu) + 3.0 * ($step + 1)}]
    }
    estimate_parasitics -placement
  }
  set mean [tree::mean_arrival $sinks]
  set target [tree::mean_arrival $reference]
  if {abs($mean - $target) > $gate_window} {
    error [format "clock: %s registers at %.3f, %.3f ns from the ungated registers" [$inst getName] $mean [expr {$mean - $target}]]
  }
}

# delayed branch
# Small clock buffers between the centre and the branch buffer bring the
# mean clk_smp arrival up to the mean of the divided clocks at ss.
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
    [expr {$centre_x + 8.0}] [expr {$centre_y + 3.0 * ($step + 1)}]
  estimate_parasitics -placement
}

set_dont_touch [get_cells [$branch getName]]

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
    expr {[string match clk_sram_* [[$term getInst] getName]] ? [continue] : $term}
  }]
  # the region buffers are held by dont_touch, which also bars moving them
  set held [lmap term $loads {expr {[[$term getInst] isDoNotTouch] ? [$term getInst] : [continue]}}]
  foreach inst $held {
    $inst setDoNotTouch 0
  }
  set delay [tree::insert_delay $trunk_master clk_tx_delay $tx_net $loads \
    [expr {$tx_x / double($dbu)}] [expr {$tx_y / double($dbu) + 12.0 + 3.0 * $step}]]
  foreach inst $held {
    $inst setDoNotTouch 1
  }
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
source $views/npc_padding.tcl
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
