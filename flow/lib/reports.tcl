namespace eval reports {
  # {worst total count} of setup slack at the endpoints of one clock
  proc clock_slack {clock} {
    set text [sta::redirect_string_begin; report_checks -path_delay max -path_group $clock \
      -group_path_count 1000000 -endpoint_path_count 1 -format end; sta::redirect_string_end]
    set worst ""
    set total 0.0
    set count 0
    foreach line [split $text \n] {
      if {![regexp {^\S+ \(\S+\)\s+-?[\d.]+\s+-?[\d.]+\s+(-?[\d.]+)} [string trim $line] -> slack]} continue
      incr count
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
      }
    }
    return [list $worst $total $count]
  }

  proc timing {path} {
    set handle [open $path w]
    puts $handle [format "%-12s %10s %12s %10s" clock wns_ns tns_ns endpoints]
    foreach clock [get_clocks *] {
      set name [get_name $clock]
      lassign [clock_slack $name] worst total count
      if {$worst eq ""} {
        puts $handle [format "%-12s %10s %12s %10d" $name - - 0]
      } else {
        puts $handle [format "%-12s %10.3f %12.3f %10d" $name $worst $total $count]
      }
    }
    puts $handle ""
    puts $handle "worst setup slack [sta::format_time [sta::worst_slack_cmd max] 3] ns, total [sta::format_time [sta::total_negative_slack_cmd max] 3] ns"
    set clocks [expr {[info exists ::clock_tree_built] && $::clock_tree_built ? "propagated clocks" : "ideal clocks"}]
    puts $handle "worst hold slack [sta::format_time [sta::worst_slack_cmd min] 3] ns ($clocks)"
    close $handle

    # worst path of each clock, then of each crossing among the core clocks
    set detail [file rootname $path]_paths.txt
    set text ""
    foreach clock [get_clocks *] {
      append text "\n=== [get_name $clock]\n"
      append text [sta::redirect_string_begin; report_checks -path_delay max -path_group [get_name $clock] -format full_clock -fields {fanout cap slew}; sta::redirect_string_end]
    }
    foreach {from to} {clk_smp clk_half clk_half clk_smp clk_smp clk_sym clk_sym clk_smp clk_half clk_sym clk_sym clk_half} {
      # the shift mode has no divided clocks
      if {![llength [get_clocks -quiet $from]] || ![llength [get_clocks -quiet $to]]} continue
      append text "\n=== $from to $to\n"
      append text [sta::redirect_string_begin; report_checks -path_delay max -from [get_clocks $from] -to [get_clocks $to] -format full_clock -fields {fanout cap slew}; sta::redirect_string_end]
    }
    set handle [open $detail w]
    puts $handle $text
    close $handle
  }

  # cells, taps and macros over the core of the L, as the flow tools count it
  proc utilization {path} {
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set cells 0.0
    set taps 0.0
    set macros 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
      if {[$master isBlock]} {
        set macros [expr {$macros + $area}]
      } elseif {[$master getType] eq "CORE_WELLTAP"} {
        set taps [expr {$taps + $area}]
      } else {
        set cells [expr {$cells + $area}]
      }
    }
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
    foreach corner [checks::notch_boxes] {
      lassign $corner x y
      set core_area [expr {$core_area - ([$core xMax] - $x) * ([$core yMax] - $y) / $dbu / $dbu}]
    }
    set rows 0.0
    foreach row [$block getRows] {
      set box [$row getBBox]
      set rows [expr {$rows + [$box dx] * [$box dy] / $dbu / $dbu}]
    }
    set handle [open $path w]
    puts $handle [format "core of the L       %12.0f um2" $core_area]
    puts $handle [format "standard cells      %12.0f um2" $cells]
    puts $handle [format "taps                %12.0f um2" $taps]
    puts $handle [format "macros              %12.0f um2" $macros]
    puts $handle [format "utilization on L    %12.1f %%" [expr {100 * ($cells + $taps + $macros) / $core_area}]]
    puts $handle [format "logic row density   %12.1f %%" [expr {100 * ($cells + $taps) / $rows}]]
    close $handle
    return [expr {($cells + $taps + $macros) / $core_area}]
  }
}
