# expect: at the start, not within
# About 180,000 um2 of logic added after the outline was fixed: 12,000
# buf_8 cells, a third of the placed cell area.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8]
for {set index 0} {$index < 12000} {incr index} {
  odb::dbInst_create $block $master fault_extra_$index
}
