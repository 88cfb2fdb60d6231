source flow/pcc/setup.tcl
set_thread_count 4

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# The workload's activity comes from the power check's activity step, which
# simulates the database's own netlist. On a database without routed wires
# that check then stops at extraction, so the estimate here stands in for
# its figures while a stage is judged.
set database [setting DATABASE $build/cts.odb]
set activity [setting ACTIVITY ""]
set report [setting REPORT $build/reports/power_estimate.txt]
foreach path [list $database $activity] {
  if {$path eq "" || ![file readable $path]} {
    puts "FAIL: power_estimate: cannot read '$path'"
    exit 1
  }
}

read_liberty $kit::root/$kit::cells/lib/${kit::cells}__tt_025C_1v80.lib
read_liberty $views/[kit::sram_liberty_name ss]
read_db $database
stage::wire_model $signal_layers $clock_layers 1
estimate_parasitics -placement
set_load [kit::port_load_pf] [all_outputs]
namespace eval ::so {}
source $activity

# groups by cell kind
set groups [dict create macro 0.0 clock 0.0 sequential 0.0 buffer 0.0 combinational 0.0]
set counts [dict create]
foreach inst [get_cells -hierarchical *] {
  set cell [get_property $inst ref_name]
  set power [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
  if {[string match *sram* $cell]} {
    set group macro
  } elseif {[regexp {__(clkbuf|clkinv|clkdlybuf|s?dlclkp)_} $cell]} {
    set group clock
  } elseif {[regexp {__(s?df|dlx)} $cell]} {
    set group sequential
  } elseif {[regexp {__(buf|inv|dlygate)[a-z0-9]*_} $cell]} {
    set group buffer
  } else {
    set group combinational
  }
  dict set groups $group [expr {[dict get $groups $group] + $power}]
  dict incr counts $group
}

set handle [open $report w]
puts $handle "Power estimate of [file tail $database] at tt on the workload's activity"
puts $handle "written by scripts/power_estimate.tcl, wires from the placement estimate, macros as their view gives"
puts $handle ""
puts $handle [format "%-14s %7s %10s" group cells mW]
set logic 0.0
dict for {group power} $groups {
  puts $handle [format "%-14s %7d %10.3f" $group [expr {[dict exists $counts $group] ? [dict get $counts $group] : 0}] [expr {$power * 1e3}]]
  if {$group ne "macro"} {
    set logic [expr {$logic + $power}]
  }
}
puts $handle [format "%-14s %7s %10.3f" logic "" [expr {$logic * 1e3}]]
close $handle
puts "power_estimate: wrote $report"
