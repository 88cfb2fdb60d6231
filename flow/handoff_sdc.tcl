source flow/pcc/setup.tcl
set_thread_count 4

set mode $::env(MODE)
set out $::env(OUT)
file mkdir $out

proc fail {message} {
  puts "FAIL: handoff_sdc: $message"
  exit 1
}

if {$mode ni {func shift model}} {
  fail "MODE must be func, shift or model"
}
set source constraints/pcc_[expr {$mode eq "model" ? "func" : $mode}].sdc
if {[info exists ::env(SOURCE)] && $::env(SOURCE) ne ""} {
  set source $::env(SOURCE)
}

# paragraphs of the source
# Each paragraph is a list of {comment text} and {command text} items. A
# command runs on over continued lines and braces until it is complete.
set file [open $source]
set text [read $file]
close $file
set paragraphs {}
set paragraph {}
set pending ""
foreach line [split [string trimright $text] \n] {
  if {$pending ne ""} {
    append pending \n $line
  } elseif {[string trim $line] eq ""} {
    if {[llength $paragraph]} {
      lappend paragraphs $paragraph
    }
    set paragraph {}
    continue
  } elseif {[string index [string trim $line] 0] eq "#"} {
    lappend paragraph [list comment $line]
    continue
  } else {
    set pending $line
  }
  if {[info complete $pending] && [string index $pending end] ne "\\"} {
    lappend paragraph [list command $pending]
    set pending ""
  }
}
if {$pending ne ""} {
  fail "$source ends inside a command"
}
lappend paragraphs $paragraph

proc command_name {command} {
  return [lindex [regexp -inline {^\s*(\S+)} $command] 1]
}

# The same items with some commands replaced or dropped. A paragraph that
# loses every command loses its comments too.
proc rewrite {paragraphs script} {
  set kept {}
  foreach paragraph $paragraphs {
    set items {}
    set commands 0
    set dropped 0
    foreach item $paragraph {
      lassign $item kind line
      if {$kind eq "command"} {
        incr commands
        set line [apply [list command $script] $line]
        if {$line eq ""} {
          incr dropped
          continue
        }
      }
      lappend items [list $kind $line]
    }
    if {$commands == 0 || $dropped < $commands} {
      lappend kept $items
    }
  }
  return $kept
}

# clock tree guard and the sign-off budget procedures
set found [dict create source 0 guard 0]
set paragraphs [rewrite $paragraphs {
  if {[string match "source /opt/signoff/sdc.tcl" $command]} {
    dict incr ::found source
    return ""
  }
  if {[string match "if *::clock_tree_built*" $command]} {
    dict incr ::found guard
    return "set_propagated_clock \[all_clocks\]"
  }
  return $command
}]
dict for {what count} $found {
  if {$count != 1} {
    fail "expected one $what line in $source, found $count"
  }
}

# port budgets against the clock alone
set budgets 0
set paragraphs [rewrite $paragraphs {
  incr ::budgets [regsub -all {\{\*\}\[at_mean_arrival (\w+)\]} $command {-clock \1} command]
  return $command
}]
if {$budgets == 0} {
  fail "no port budget found in $source"
}

if {$mode eq "model"} {
  # The models count from and to ideal edges at the ports, so the port
  # environment, the budgets, the uncertainty and the derates are left out.
  # The reset bounds go too, so that the resets get recovery and removal
  # checks.
  set dropped_commands {set_driving_cell set_load set_input_delay set_output_delay set_clock_uncertainty set_timing_derate}
  set paragraphs [rewrite $paragraphs {
    if {[command_name $command] in $::dropped_commands} {
      return ""
    }
    if {[string match {*-from $reset_ports*} $command]} {
      return ""
    }
    return $command
  }]

  # variables that nothing reads any more
  while 1 {
    set commands [join [lmap paragraph $paragraphs {
      join [lmap item $paragraph {lindex $item 1}] \n
    }] \n]
    set unused {}
    foreach {match name} [regexp -all -inline -line {^set (\w+) } $commands] {
      if {![regexp "\\\$$name\\M" $commands]} {
        lappend unused $name
      }
    }
    if {![llength $unused]} break
    set paragraphs [rewrite $paragraphs {
      if {[regexp {^set (\w+) } $command -> name] && $name in $::unused} {
        return ""
      }
      return $command
    }]
  }

  set header [list \
    "# written by flow/handoff_sdc.tcl from $source" \
    "# The timing models are written with these constraints: the functional" \
    "# mode without port environment, budgets, uncertainty, derates and reset" \
    "# bounds."]
} else {
  set header [list \
    "# written by flow/handoff_sdc.tcl from $source" \
    "# Port budgets count from the clock edge at the block's clock pin. The" \
    "# block's own sign-off counts them from the mean clock arrival at its" \
    "# registers. A run of the block alone with these constraints therefore" \
    "# moves every port slack by the clock's insertion delay, which setup at" \
    "# the outputs and hold at the inputs lose."]
}

set lines $header
foreach paragraph $paragraphs {
  lappend lines ""
  foreach item $paragraph {
    lappend lines [lindex $item 1]
  }
}
set result [join $lines \n]

# What is written must stand alone.
set forbidden [list at_mean_arrival mean_clock_arrival clock_tree_built ::env {^\s*source\s} /opt/ $::env(PDK_ROOT) /work/ /var/ /home/]
foreach line [lrange [split $result \n] [llength $header] end] {
  if {[string index [string trim $line] 0] eq "#"} continue
  foreach pattern $forbidden {
    if {[regexp -- $pattern $line]} {
      fail "'$pattern' is left in: $line"
    }
  }
}
set target $out/pcc_$mode.sdc
set file [open $target w]
puts $file $result
close $file

# read back on the final database
# A name that matches nothing is only a warning in the timer, so every
# message of the read counts as a failure here.
set database $build/final.odb
if {![file readable $database]} {
  fail "cannot read $database"
}
read_db $database
read_liberty [kit::liberty ss]
read_liberty $views/[kit::sram_liberty_name ss]
utl::redirectStringBegin
set status [catch {read_sdc $target} error]
set messages [utl::redirectStringEnd]
if {$status} {
  fail "[file tail $target] does not read: $error"
}
if {[regexp -line {^\[(WARNING|ERROR)[^\n]*} $messages message]} {
  fail "[file tail $target] reads with: $message"
}
puts "handoff_sdc: wrote $target and read it back on [file tail $database]"
