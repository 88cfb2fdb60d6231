# expect: clk_half skew
# The read clock of bank 0 is taken from the end of a chain of four delay
# cells instead of from its clk_half branch.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sky130_fd_sc_hd__dlygate4sd3_1]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {gen_bank\\?\[0\\?\]} [$inst getName]]} {
    set sink [$inst findITerm clk1]
  }
}
lassign [[$sink getInst] getLocation] x y
set net [$sink getNet]
$sink disconnect
for {set stage 0} {$stage < 4} {incr stage} {
  set cell [odb::dbInst_create $block $master fault_clock_delay_$stage]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $net
  set net [odb::dbNet_create $block fault_clock_delay_net_$stage]
  [$cell findITerm X] connect $net
}
$sink connect $net
