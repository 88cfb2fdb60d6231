source flow/pcc/setup.tcl
source flow/lib/reports.tcl
source flow/lib/routed.tcl
source flow/lib/eco_apply.tcl

# Functional ECO on the released final database. The edits come from
# flow/eco_cones.py: the changed registers' fan-in cones of the patched
# RTL's synthesis, and its added registers. Every unchanged cell stays
# where it is, and only the nets whose pins change are routed again.
set eco_build $::env(ECO_BUILD)
set eco_setup_margin 0.3
stage::open $build/final.odb $views ss
set reports $eco_build/reports
file mkdir $reports
stage::wire_model $signal_layers $clock_layers 1
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set ::clock_tree_built 1
set block [ord::get_db_block]

# fill goes, and comes back in the finish stage
remove_fillers
set cells_before [cell_states $block]
set pins_before [net_pins $block]

eco::start $block
source $eco_build/eco_edits.tcl
puts "eco function: [eco::buffer_leaves] release nets drive the cones through a buffer"

# An a222oi_1 gives 0.44 ns at ss into 3.3 fF and has no stronger twin, so
# design repair strung up to 35 clkbuf_1 repeaters behind one, on the
# blend's worst path (try eco function 12). Each drives its loads through a
# buf_2 instead, and the net between them is left out of the repair.
set isolated [eco::isolate sky130_fd_sc_hd__a222oi_1]
puts "eco function: [llength $isolated] a222oi_1 outputs isolated by a buf_2"
# routing makes new nets again, so later rounds find these by name
set isolated_names [lmap net $isolated {$net getName}]
puts "eco function: [llength [eco::upsize_leaf_registers]] changed registers that drive a leaf upsized"
set removed [eco::sweep]
puts "eco function: [llength $eco::added] cells added, [llength $removed] dead cells removed"
checks::write_text $reports/eco_function_cells.txt \
  "added\n[join [lmap inst $eco::added {$inst getName}] \n]\nremoved\n[join [lsort $removed] \n]\n"

# The added cells gather where their cones' registers sit, and at the
# release's density there the router still had 2,880 shorts and spacing
# errors after three rounds (try eco function 1). Two free sites each side
# spread them.
eco::place_added
set seated [eco::seat_buffers leaf]

# The changed registers sit in a cluster at 60 to 70% cell area whose
# tracks the release already fills. Routed there, the new nets took detours
# of up to seven times their length (0.115 pF on a 97 um net), with slews
# of up to 2.0 ns and -1.0 ns of setup at ss (try eco function 16). The
# detector's cones go into the nearly empty rows west of the changed
# registers instead, which the sample path's leaves border.
set dbu [[$block getTech] getDbUnitsPerMicron]
set xs {}
set ys {}
foreach inst $eco::redriven {
  lassign [$inst getLocation] x y
  lappend xs $x
  lappend ys $y
}

# A box from 10 to 210 um west of the changed registers still left the
# cones at its east side, in rows at 70 to 90% cell area, and on the
# extraction the blend's path read -2.36 ns against -0.32 ns on the
# estimate (try eco function 21). Moved into the empty rows further west
# (try eco function 22), the cones did no better: the neighbour averaging
# piles connected cells onto the same points, and legalization then spread
# them, from 26,069 to 71,200 um of wire between pins on the cones' 739
# nets. Their own wires filled half of the tracks over the box, and the
# router took them round it. The global placer, with every other cell
# fixed, gives 28,447 um after legalization. It does not keep to the box.
set reach [expr {round(130.0 * $dbu)}]
set east [expr {[tcl::mathfunc::min {*}$xs] - round(110.0 * $dbu)}]
set margin [expr {round(60.0 * $dbu)}]
set cone_box [list [expr {$east - $reach}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
  $east [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
set cone_region [eco::gather u_det $cone_box]
set cones [$cone_region getRegionInsts]
puts "eco function: [llength $cones] cells of u_det gathered in $cone_box"
set moving {}
foreach inst $cones {
  dict set moving $inst 1
}
set fixed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moving $inst]} {
    $inst setPlacementStatus FIRM
    lappend fixed $inst
  }
}
global_placement -skip_initial_place -density 0.6 -pad_left 2 -pad_right 2 -skip_io
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}
eco::join_registers
puts "eco function: scan chains joined at: [join $eco::stitched {; }]"
puts "eco function: [eco::buffer_scan_pins] release nets drive scan pins of added registers through a buffer"
lappend seated {*}[eco::seat_buffers leaf]
foreach inst $eco::added {
  dpl::set_padding_inst $inst 2 2
}
place_changed_cells $block $cells_before $views

# That legalization moves added cells up to 111 um, in no order, so the
# cells of one path ended far apart and repair strung wire buffers between
# them (try eco function 10). Detailed placement improvement with every
# other cell locked shortens the new nets. The leaf buffers stay beside
# their drivers, and each isolating buffer is put back beside its cell.
set locked {}
dict for {name state} $cells_before {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
foreach inst $seated {
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
improve_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set pairs [eco::seat_buffers isolate]
puts "eco function: [llength $pairs] isolating buffers put beside their drivers"
place_changed_cells $block $cells_before $views

# Later legalizations moved isolating buffers 50 um from their cells, and
# the held net between them read 0.97 ns (try eco function 18), so each
# pair stays locked until routing.
foreach net $isolated {
  foreach iterm [$net getITerms] {
    lappend pairs [$iterm getInst]
  }
}
foreach inst [lsort -unique $pairs] {
  $inst setPlacementStatus LOCKED
}

# The cones come from synthesis with its smallest sizes and no wires: the
# added y_weight register drove 11 loads 600 um away, and the blend's path
# read 21 ns on the placed estimate (try eco function 3). Design and setup
# repair on the estimate size and buffer the new logic alone, and keep a
# margin for the routes.
checks::read_constraints $sdc $reports/sdc_read_eco_function.txt
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format end > $reports/setup_eco_function_placed.txt
set held [eco::hold_release_logic]
foreach net $isolated {
  $net setDoNotTouch 1
}
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -setup_margin $eco_setup_margin

# The padding served the first spread only. Legalizing the repaired cells
# with it moved them up to 135 um and lost 2.1 ns of the repair (try eco
# function 8), so the repaired cells are legalized with their masters'
# npc padding alone and setup is repaired once more on the legal places.
eco::pad_new_cells $cells_before $views/npc_padding.tcl
place_changed_cells $block $cells_before $views
estimate_parasitics -placement
repair_timing -setup -setup_margin $eco_setup_margin
eco::pad_new_cells $cells_before $views/npc_padding.tcl
place_changed_cells $block $cells_before $views

# Legalizing the repaired cells left slews of up to 0.53 ns at ss on the
# estimate (try eco function 15), so design repair runs once more on the
# legal places.
estimate_parasitics -placement
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports test_mode]
eco::free $held
foreach net $isolated {
  $net setDoNotTouch 0
}
eco::pad_new_cells $cells_before $views/npc_padding.tcl
place_changed_cells $block $cells_before $views

# Most clock leaves of the release have 16 sinks, and none more than 17.
# A leaf is split where the added registers take it past 21.
set leaf_buffers [eco::split_clock_leaves 21 16]
puts "eco function: [llength $leaf_buffers] clock leaf buffers added for the added registers"
eco::pad_new_cells $cells_before $views/npc_padding.tcl
place_changed_cells $block $cells_before $views
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format end > $reports/setup_eco_function_repaired.txt
report_checks -path_delay max -fields {slew cap fanout} -digits 3 > $reports/setup_eco_function_repaired_path.txt
# ECO_STOP ends the stage here, to study the repaired placement
if {[info exists ::env(ECO_STOP)]} {
  stage::save $eco_build/eco_function_placed.odb
  exit
}

odb::dbRegion_destroy $cone_region
foreach inst [lsort -unique $pairs] {
  $inst setPlacementStatus PLACED
}
route_and_check $block $pins_before $cells_before $reports eco_function

# Repair on the extraction
# The routes still run longer than the estimate: on the own extraction at
# ss the routed cones had 80 slew pins over 0.5 ns, up to 1.16 ns, and 36
# ps of setup on hold_mid_i[8] (try eco function 17). Design and setup
# repair run on the extracted routes, with the release held as before, and
# the nets that they change are routed again. One such round still left
# 114 slew pins and -1.66 ns of setup under sign-off (try eco function 20),
# so the rounds go on, each on the extraction of the last one's routes,
# until setup, slew and capacitance are met there or three have run.
set repair_rounds 3
for {set round 0} {1} {incr round} {
  set spef $eco_build/eco_function_routed_$round.spef
  stage::save $eco_build/eco_function_routed_$round.odb
  exec env DATABASE=$eco_build/eco_function_routed_$round.odb CORNER=ss SPEF=$spef openroad -no_init -threads 4 -exit \
    -log $eco_build/logs/extract_eco_function_routed_$round.log flow/pcc/extract.tcl > /dev/null
  estimate_parasitics -placement
  read_spef $spef
  eco::check_annotation $reports/annotation_eco_function_$round.txt $cells_before
  report_checks -path_delay max -group_path_count 10 -format end > $reports/setup_eco_function_extracted_$round.txt
  report_check_types -max_slew -max_capacitance -violators > $reports/slew_eco_function_extracted_$round.txt
  set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set slews [sta::max_slew_violation_count]
  set caps [sta::max_capacitance_violation_count]
  puts [format "eco function: extraction %d, worst setup %.3f ns, %d slew and %d capacitance pins over" $round $worst $slews $caps]
  if {($worst >= 0 && $slews == 0 && $caps == 0) || $round == $repair_rounds} break

  eco::adopt $cells_before $pins_before
  set routed_cells [cell_states $block]
  set routed_pins [net_pins $block]
  set held [eco::hold_release_logic]
  set isolated [lmap name $isolated_names {$block findNet $name}]
  foreach net $isolated {
    $net setDoNotTouch 1
  }
  unset_case_analysis [get_ports test_mode]
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  set_case_analysis 0 [get_ports test_mode]
  repair_timing -setup -setup_margin $eco_setup_margin
  eco::free $held
  foreach net $isolated {
    $net setDoNotTouch 0
  }
  eco::pad_new_cells $cells_before $views/npc_padding.tcl 0
  eco::pad_new_cells $routed_cells $views/npc_padding.tcl
  place_changed_cells $block $routed_cells $views
  route_and_check $block $routed_pins $routed_cells $reports eco_function_repair_$round
}

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -format end > $reports/setup_eco_function_routed.txt
eco::write_changes $cells_before $reports/eco_function_changes.txt
stage::save $eco_build/eco_function.odb
