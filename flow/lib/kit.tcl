namespace eval kit {
  variable root $::env(PDK_ROOT)/sky130A/libs.ref
  variable cells sky130_fd_sc_hd
  variable sram sky130_sram_2kbyte_1rw1r_32x512_8

  variable corners {
    ss ss_100C_1v60
    ff ff_n40C_1v95
  }

  proc liberty {corner} {
    variable root
    variable cells
    variable corners
    return $root/$cells/lib/${cells}__[dict get $corners $corner].lib
  }

  proc sram_liberty_name {corner} {
    variable sram
    return ${sram}_TT_1p8V_25C_$corner.lib
  }

  proc tech_lef {} {
    variable root
    variable cells
    return $root/$cells/techlef/${cells}__nom.tlef
  }

  proc cell_lef {} {
    variable root
    variable cells
    return $root/$cells/lef/$cells.lef
  }

  proc sram_lef_name {} {
    variable sram
    return $sram.lef
  }

  # cells kept out of mapping and repair
  # probe and lpflow cells are for probing and power domains. Synthesis maps to
  # plain flops of the families that have a scan twin, and leaves clock and
  # delay cells to the tree and to hold repair.
  proc dont_use {stage} {
    variable cells
    set names {probe_p_8 probec_p_8 lpflow_*}
    if {$stage eq "synth"} {
      lappend names dfbbn_* dfbbp_* dfrbp_* dfsbp_* dfxbp_* dfrtn_* edfxtp_* edfxbp_*
      lappend names sdf* sedf* dlx* dlrt* dlrb* dlclkp_* sdlclkp_* einv* ebuf*
      lappend names clkbuf_* clkinv_* clkinvlp_* clkdlybuf* dlygate* dlymetal* buf_16 buf_12
    }
    return [lmap name $names {string cat $cells __ $name}]
  }

  proc tie {level} {
    variable cells
    return [list ${cells}__conb_1 [expr {$level eq "high" ? "HI" : "LO"}]]
  }

  proc port_driver {} {
    variable cells
    return ${cells}__buf_4
  }

  proc port_load_pf {} {
    return 0.020
  }

  proc site {} {
    return unithd
  }

  proc tap_cell {} {
    variable cells
    return ${cells}__tapvpwrvgnd_1
  }

  # well-tap rule of the kit, in um between taps of one row
  proc tap_distance {} {
    return 14
  }

  proc scan_twin {master} {
    variable cells
    set map [dict create dfrtp sdfrtp dfxtp sdfxtp dfstp sdfstp]
    if {![regexp "^${cells}__(\[a-z\]+)_(\[0-9\]+)\$" $master -> family drive]} {
      return ""
    }
    if {![dict exists $map $family]} {
      return ""
    }
    return ${cells}__[dict get $map $family]_$drive
  }
}
