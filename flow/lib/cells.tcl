namespace eval cells {
  # kit cells that are not logic: buffers, delay cells and ties
  variable skipped {^sky130_fd_sc_hd__(buf|clkbuf|dlygate|dlymetal|clkdlybuf|conb)}

  # module name -> list of {type instance}
  proc read_netlist {path} {
    set handle [open $path]
    set modules [dict create]
    set module ""
    while {[gets $handle line] >= 0} {
      if {[regexp {^module\s+(\S+?)\s*\(} $line -> name]} {
        set module [string trimleft $name \\]
        dict set modules $module {}
      } elseif {[regexp {^endmodule} $line]} {
        set module ""
      } elseif {$module ne "" && [regexp {^  (\S+)\s+(\S+)\s+\($} $line -> type instance]} {
        dict lappend modules $module [list [string trimleft $type \\] [string trimleft $instance \\]]
      }
    }
    close $handle
    return $modules
  }

  # {logic flops} of one module and everything below it
  proc count {modules module} {
    variable skipped
    set logic 0
    set flops 0
    foreach pair [dict get $modules $module] {
      lassign $pair type instance
      if {[dict exists $modules $type]} {
        lassign [count $modules $type] sub_logic sub_flops
        incr logic $sub_logic
        incr flops $sub_flops
      } elseif {[string match sky130_fd_sc_hd__* $type] && ![regexp $skipped $type]} {
        incr logic
        if {[regexp {__(s?df|s?edf|dl)} $type]} {
          incr flops
        }
      }
    }
    return [list $logic $flops]
  }

  # one row a unit instance of the top, SRAM wrappers summed
  proc report {netlist top path} {
    set modules [read_netlist $netlist]
    set rows [dict create]
    foreach pair [dict get $modules $top] {
      lassign $pair type instance
      if {![dict exists $modules $type]} {
        continue
      }
      regsub {^gen_bank\[\d+\]\.} $instance {gen_bank[*].} unit
      lassign [count $modules $type] logic flops
      dict incr rows "$unit logic" $logic
      dict incr rows "$unit flops" $flops
      dict incr rows "$unit count"
    }
    set handle [open $path w]
    puts $handle [format "%-22s %8s %8s" unit logic flops]
    set total_logic 0
    set total_flops 0
    foreach unit [lsort -unique [lmap key [dict keys $rows] {lindex $key 0}]] {
      set logic [dict get $rows "$unit logic"]
      set flops [dict get $rows "$unit flops"]
      puts $handle [format "%-22s %8d %8d" $unit $logic $flops]
      incr total_logic $logic
      incr total_flops $flops
    }
    lassign [count $modules $top] all_logic all_flops
    puts $handle [format "%-22s %8d %8d" "top glue" [expr {$all_logic - $total_logic}] [expr {$all_flops - $total_flops}]]
    puts $handle [format "%-22s %8d %8d" total $all_logic $all_flops]
    puts $handle "logic excludes buffers, delay cells and ties; SRAM macros are counted apart"
    close $handle
  }
}
