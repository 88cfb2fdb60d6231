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

  # Layer resistance (kohm/um) and capacitance (pF/um) correlated with
  # extraction, as published with the sky130hd platform of
  # OpenROAD-flow-scripts. The technology LEF's own values read the clock
  # trees 0.8 ns faster than the sign-off extraction at ss.
  proc layer_rc {} {
    set_layer_rc -layer li1 -capacitance 1.499e-04 -resistance 7.176e-02
    set_layer_rc -layer met1 -capacitance 1.72375e-04 -resistance 8.929e-04
    set_layer_rc -layer met2 -capacitance 1.36233e-04 -resistance 8.929e-04
    set_layer_rc -layer met3 -capacitance 2.14962e-04 -resistance 1.567e-04
    set_layer_rc -layer met4 -capacitance 1.48128e-04 -resistance 1.567e-04
    set_layer_rc -layer met5 -capacitance 1.54087e-04 -resistance 1.781e-05
    set_layer_rc -via mcon -resistance 9.249146e-3
    set_layer_rc -via via -resistance 4.5e-3
    set_layer_rc -via via2 -resistance 3.368786e-3
    set_layer_rc -via via3 -resistance 0.376635e-3
    set_layer_rc -via via4 -resistance 0.00580e-3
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
