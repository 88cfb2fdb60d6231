namespace eval stage {
  variable started [clock milliseconds]

  # A session with both corners mixes them in the latency of the divided
  # clocks, so the stages from the clock tree on load one corner at a time.
  proc read_libraries {views {corners {ss ff}}} {
    define_corners {*}$corners
    foreach corner $corners {
      read_liberty -corner $corner [kit::liberty $corner]
      # the macro has a typical view only, used at both corners with a derate
      read_liberty -corner $corner $views/[kit::sram_liberty_name $corner]
    }
  }

  proc read_physical {views} {
    read_lef [kit::tech_lef]
    read_lef [kit::cell_lef]
    read_lef $views/[kit::sram_lef_name]
  }

  proc open {path views {corners {ss ff}}} {
    read_db $path
    read_libraries $views $corners
    set_dont_use [kit::dont_use place]
  }

  proc wire_model {signal_layers clock_layers {calibrated 0}} {
    if {$calibrated} {
      kit::layer_rc
    }
    set_wire_rc -signal -layers [layer_list $signal_layers]
    set_wire_rc -clock -layers [layer_list $clock_layers]
  }

  # met1-met4 -> {met1 met2 met3 met4}
  proc layer_list {range} {
    lassign [split $range -] low high
    set low [string range $low 3 end]
    set high [string range $high 3 end]
    set names {}
    for {set level $low} {$level <= $high} {incr level} {
      lappend names met$level
    }
    return $names
  }

  # The connection rules are not kept in the database, so every stage that
  # adds cells states them again.
  proc connect_supplies {} {
    add_global_connection -net VDD -pin_pattern {^(VPWR|VPB|vccd1)$} -power
    add_global_connection -net VSS -pin_pattern {^(VGND|VNB|vssd1)$} -ground
    global_connect
  }

  proc save {path} {
    variable started
    write_db $path
    set seconds [expr {([clock milliseconds] - $started) / 1000.0}]
    puts [format "stage saved %s after %.0f s" $path $seconds]
  }
}
