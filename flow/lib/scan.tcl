namespace eval scan {
  # The divider flops feed the test muxes' divided inputs (A0). test_mode
  # bypasses them, so they stay plain flops off the chains.
  proc divider_flops {} {
    set block [ord::get_db_block]
    set names {}
    foreach mux [get_cells -filter "ref_name == sky130_fd_sc_hd__mux2_2" {*u_half_mux/u_cell *u_sym_mux/u_cell}] {
      set term [[sta::sta_to_db_inst $mux] findITerm A0]
      lappend names [driving_flop $term]
    }
    set names [lsort -unique $names]
    if {[llength $names] != 2} {
      error "scan: expected the two divider flops, found [llength $names]: $names"
    }
    return $names
  }

  # the flop behind an input pin, through single-input cells only
  proc driving_flop {term} {
    for {set depth 0} {$depth < 4} {incr depth} {
      set driver ""
      foreach candidate [[$term getNet] getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver $candidate
        }
      }
      if {$driver eq ""} break
      set inst [$driver getInst]
      if {[string match *__df* [[$inst getMaster] getName]]} {
        return [$inst getName]
      }
      set inputs [lmap candidate [$inst getITerms] {
        expr {[$candidate isInputSignal] ? $candidate : [continue]}
      }]
      if {[llength $inputs] != 1} break
      set term [lindex $inputs 0]
    }
    error "scan: no divider flop behind [[$term getInst] getName]"
  }

  # Every other flop becomes its scan twin, enable on scan_en and scan data
  # from its own output until the chains are stitched.
  proc swap_flops {enable_port} {
    set block [ord::get_db_block]
    set keep [divider_flops]
    set enable [$block findNet $enable_port]
    set swapped 0
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {![string match *__df* $master]} continue
      if {[$inst getName] in $keep} continue
      set twin [kit::scan_twin $master]
      if {$twin eq ""} {
        error "scan: [$inst getName] ($master) has no scan twin"
      }
      # A new instance replaces the old one under its name, since the twin has
      # two pins more than the flop and replace_cell swaps like for like.
      set name [$inst getName]
      set pins {}
      foreach term [$inst getITerms] {
        if {[$term getNet] ne "NULL"} {
          dict set pins [[$term getMTerm] getName] [$term getNet]
        }
      }
      odb::dbInst_destroy $inst
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $twin] $name]
      dict for {pin net} $pins {
        [$inst findITerm $pin] connect $net
      }
      [$inst findITerm SCE] connect $enable
      [$inst findITerm SCD] connect [dict get $pins Q]
      incr swapped
    }
    puts "scan: $swapped flops swapped, divider flops kept: $keep"
    return $swapped
  }
}
