# edits that flow/eco_cones.py writes, applied to the routed database
namespace eval eco {
  variable block
  variable leaves {}
  variable added {}
  variable made {}
  variable redriven {}
  variable successors {}
  variable clocking {}
  variable old_nets {}
  variable removed {}
  variable stitched {}

  proc start {db_block} {
    variable block
    set block $db_block
  }

  proc fail {message} {
    puts "eco: $message"
    exit 1
  }

  proc net {name} {
    variable block
    variable made
    if {[$block findNet $name] ne "NULL"} {
      fail "net $name exists already"
    }
    lappend made [odb::dbNet_create $block $name]
  }

  proc leaf {key kind args} {
    variable block
    variable leaves
    if {$kind eq "port"} {
      set bterm [$block findBTerm [lindex $args 0]]
      if {$bterm eq "NULL"} {
        fail "no port $args"
      }
      set net [$bterm getNet]
    } else {
      lassign $args name pin
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        fail "no instance $name for the cone leaf $key"
      }
      set net [[$inst findITerm $pin] getNet]
    }
    if {$net eq "NULL"} {
      fail "cone leaf $key has no net"
    }
    dict set leaves $key $net
  }

  proc find_net {key} {
    variable block
    variable leaves
    if {[dict exists $leaves $key]} {
      return [dict get $leaves $key]
    }
    set net [$block findNet $key]
    if {$net eq "NULL"} {
      fail "no net $key"
    }
    return $net
  }

  proc cell {name master} {
    variable block
    variable added
    set cell_master [[ord::get_db] findMaster $master]
    if {$cell_master eq "NULL"} {
      fail "no master $master"
    }
    if {[$block findInst $name] ne "NULL"} {
      fail "instance $name exists already"
    }
    lappend added [odb::dbInst_create $block $cell_master $name]
  }

  # Added registers take their scan twin, so that they join a chain.
  proc register {name master} {
    cell $name [kit::scan_twin $master]
  }

  proc connect {name pin key} {
    variable block
    set inst [$block findInst $name]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      fail "$name has no pin $pin"
    }
    $iterm connect [find_net $key]
  }

  # scan successor of a register: the flop whose scan input its output
  # drives directly
  proc successor {inst} {
    set output [$inst findITerm Q]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      return ""
    }
    foreach iterm [[$output getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD" && [$iterm getInst] ne $inst} {
        return $iterm
      }
    }
    return ""
  }

  proc clock_like {name candidates} {
    variable block
    variable clocking
    dict set clocking [$block findInst $name] $candidates
  }

  # Each added register takes the clock leaf and scan enable of the nearest
  # candidate that has a direct scan successor, and joins the chain between
  # the two, so no lockup latch is needed.
  proc join_registers {} {
    variable block
    variable clocking
    variable stitched
    variable successors
    dict for {inst candidates} $clocking {
      lassign [$inst getLocation] x y
      set best ""
      set best_distance 0
      foreach candidate $candidates {
        set neighbour [$block findInst $candidate]
        if {$neighbour eq "NULL"} continue
        lassign [$neighbour getLocation] nx ny
        set distance [expr {abs($nx - $x) + abs($ny - $y)}]
        if {$best ne "" && $distance >= $best_distance} continue
        if {[successor $neighbour] eq ""} continue
        set best $neighbour
        set best_distance $distance
      }
      if {$best eq ""} {
        fail "no register with a direct scan successor shares the clock of [$inst getName]"
      }
      set next [successor $best]
      [$inst findITerm CLK] connect [[$best findITerm CLK] getNet]
      [$inst findITerm SCE] connect [[$best findITerm SCE] getNet]
      [$inst findITerm SCD] connect [[$best findITerm Q] getNet]
      $next disconnect
      $next connect [[$inst findITerm Q] getNet]
      lappend successors [$next getInst]
      lappend stitched "[$best getName] -> [$inst getName] -> [[$next getInst] getName]"
    }
  }

  # Each added register takes the clock leaf of its nearest neighbour, and
  # one leaf of the release's tree (16 sinks) took 27 of them. Its 43 sinks
  # then read 180 ps of slew at tt against 150 ps (try eco function 20). A
  # leaf that ends with more sinks than limit hands its added registers to
  # copies of its own buffers, at most size registers on each copy, placed
  # at the mean of their registers. The copy reaches up to the first net
  # with other loads: the leaf buffer hangs on a clkbuf_1 that delays it for
  # the tree's balance, and a second clkbuf_16 on that clkbuf_1 read 1.15 ns
  # of slew in try eco function 21.
  proc split_clock_leaves {limit size} {
    variable block
    variable clocking
    variable added
    variable made
    set nets {}
    foreach inst [dict keys $clocking] {
      dict lappend nets [[$inst findITerm CLK] getNet] $inst
    }
    set buffers {}
    set copies 0
    dict for {net registers} $nets {
      set driver [net_driver $net]
      if {[llength [$net getITerms]] - 1 <= $limit} continue
      if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
        fail "clock leaf [$net getName] has no buffer to copy"
      }
      set chain [list $driver]
      set parent [[$driver findITerm A] getNet]
      while {[llength [$parent getITerms]] == 2} {
        set up [net_driver $parent]
        if {$up eq "" || [$up findITerm A] eq "NULL"} break
        set chain [linsert $chain 0 $up]
        set parent [[$up findITerm A] getNet]
      }
      set registers [lsort -command eco::left_of $registers]
      set groups [expr {int(ceil(double([llength $registers]) / $size))}]
      set share [expr {int(ceil(double([llength $registers]) / $groups))}]
      for {set first 0} {$first < [llength $registers]} {incr first $share} {
        set group [lrange $registers $first [expr {$first + $share - 1}]]
        set unit [lindex [split [[lindex $group 0] getName] /] 0]
        set place [mean [lmap register $group {$register getLocation}]]
        set input $parent
        foreach original $chain {
          set name $unit/eco_clock_leaf_$copies
          incr copies
          set buffer [odb::dbInst_create $block [$original getMaster] $name]
          set output [odb::dbNet_create $block ${name}_net]
          $output setSigType CLOCK
          [$buffer findITerm A] connect $input
          [$buffer findITerm X] connect $output
          $buffer setLocation {*}$place
          $buffer setPlacementStatus PLACED
          lappend added $buffer
          lappend made $output
          lappend buffers $buffer
          set input $output
        }
        foreach register $group {
          set clock [$register findITerm CLK]
          $clock disconnect
          $clock connect $input
        }
      }
    }
    return $buffers
  }

  proc net_driver {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        return [$iterm getInst]
      }
    }
    return ""
  }

  # Release cells that the stage removed, resized or moved, and the cells
  # that it added, against the release's state at its start. The frozen
  # check's exceptions are written from this list.
  proc write_changes {cells_before file} {
    variable block
    set lines {}
    dict for {name state} $cells_before {
      lassign $state master location
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        lappend lines "removed $name $master"
        continue
      }
      set now [[$inst getMaster] getName]
      if {$now ne $master} {
        lappend lines "resized $name $now"
      }
      if {[$inst getLocation] ne $location} {
        lappend lines "moved $name $now"
      }
    }
    foreach inst [$block getInsts] {
      if {![dict exists $cells_before [$inst getName]]} {
        lappend lines "added [$inst getName] [[$inst getMaster] getName]"
      }
    }
    checks::write_text $file "[join $lines \n]\n"
  }

  proc by_name {a b} {
    string compare [$a getName] [$b getName]
  }

  proc left_of {a b} {
    expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
  }

  # The nets of every cell made since cells_before must carry extracted
  # parasitics after read_spef.
  proc check_annotation {report cells_before} {
    variable block
    report_parasitic_annotation -report_unannotated > $report
    set listed {}
    set handle [open $report]
    while {[gets $handle line] >= 0} {
      set line [string map {\\ {}} [string trim $line]]
      if {$line ne "" && ![string match Found* $line]} {
        dict set listed $line 1
      }
    }
    close $handle
    set missing {}
    foreach inst [$block getInsts] {
      if {[dict exists $cells_before [$inst getName]]} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] < 2} continue
        foreach other [$net getITerms] {
          if {![$other isOutputSignal]} continue
          set pin [string map {\\ {}} [[$other getInst] getName]/[[$other getMTerm] getName]]
          if {[dict exists $listed $pin]} {
            dict set missing $pin 1
          }
        }
      }
    }
    if {[dict size $missing]} {
      fail "[dict size $missing] drivers of the ECO's nets have no extracted parasitics, as [lindex [dict keys $missing] 0]"
    }
  }

  proc redrive {name pin key} {
    variable block
    variable old_nets
    variable redriven
    lappend redriven [$block findInst $name]
    set iterm [[$block findInst $name] findITerm $pin]
    lappend old_nets [$iterm getNet]
    $iterm disconnect
    $iterm connect [find_net $key]
  }

  proc is_output {iterm} {
    expr {[$iterm getIoType] eq "OUTPUT"}
  }

  proc diode {inst} {
    string match *__diode_* [[$inst getMaster] getName]
  }

  # Each net of the release that feeds a cone drives it through a buffer of
  # its own, so the repair works on new nets alone: with the cones' cells
  # on the release's nets, a pin swap on one of them stopped setup repair
  # (ODB-0372, try eco function 7).
  proc buffer_leaves {} {
    variable block
    variable leaves
    variable added
    variable made
    set cones {}
    foreach inst $added {
      dict set cones $inst 1
    }
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2]
    # A handle names its object's address, and addresses change from run
    # to run, so the nets are taken in the order of their names.
    set by_name {}
    foreach net [dict values $leaves] {
      dict set by_name [$net getName] $net
    }
    set index 0
    foreach name [lsort [dict keys $by_name]] {
      set net [dict get $by_name $name]
      set moved {}
      foreach iterm [$net getITerms] {
        if {[dict exists $cones [$iterm getInst]]} {
          lappend moved $iterm
        }
      }
      if {![llength $moved]} continue
      set buffer [odb::dbInst_create $block $master eco_leaf_$index]
      set buffered [odb::dbNet_create $block eco_leaf_net_$index]
      foreach iterm $moved {
        $iterm disconnect
        $iterm connect $buffered
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $buffered
      lappend added $buffer
      lappend made $buffered
      incr index
    }
    return $index
  }

  # An added cell of a master without a stronger twin drives its loads
  # through a buf_2 of its own. Returns the nets between cell and buffer.
  proc isolate {masters} {
    variable block
    variable added
    variable made
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2]
    set nets {}
    set index 0
    foreach inst $added {
      if {[lsearch -exact $masters [[$inst getMaster] getName]] < 0} continue
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        set buffer [odb::dbInst_create $block $master eco_isolate_$index]
        set inner [odb::dbNet_create $block eco_isolate_net_$index]
        $iterm disconnect
        $iterm connect $inner
        [$buffer findITerm A] connect $inner
        [$buffer findITerm X] connect $net
        lappend added $buffer
        lappend made $inner
        lappend nets $inner
        incr index
      }
    }
    return $nets
  }

  # Dead gates: a cell whose every output has no load, no port and no
  # other driver goes, with its antenna diodes, and its inputs are
  # looked at next.
  # The cones can copy a cell whose output nothing reads (the reset mux of
  # u_smp_reset_sync in tries eco function 20 and 21), so the new nets are
  # swept as well as the old ones.
  proc sweep {} {
    variable block
    variable old_nets
    variable made
    variable added
    variable removed
    set queue [concat $old_nets $made]
    while {[llength $queue]} {
      set queue [lassign $queue net]
      if {[catch {$net getName}]} continue
      if {[llength [$net getBTerms]]} continue
      set drivers {}
      set loads 0
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[is_output $iterm]} {
          lappend drivers $inst
        } elseif {![diode $inst]} {
          incr loads
        }
      }
      if {$loads || [llength $drivers] != 1} continue
      set driver [lindex $drivers 0]
      set master [$driver getMaster]
      if {[$master isBlock] || [$master isSequential] || [$driver isDoNotTouch]} continue
      set alive 0
      foreach iterm [$driver getITerms] {
        if {![is_output $iterm] || [$iterm getNet] eq "NULL" || [$iterm getNet] eq $net} continue
        set other [$iterm getNet]
        foreach load [$other getITerms] {
          if {![is_output $load] && ![diode [$load getInst]]} {
            set alive 1
          }
        }
      }
      if {$alive} continue
      set inputs {}
      foreach iterm [$driver getITerms] {
        set other [$iterm getNet]
        if {$other eq "NULL" || [$other isSpecial]} continue
        if {![is_output $iterm]} {
          lappend inputs $other
        }
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$inst ne $driver} {
          lappend removed [$inst getName]
          set added [lsearch -all -inline -not -exact $added $inst]
          odb::dbInst_destroy $inst
        }
      }
      lappend removed [$driver getName]
      set added [lsearch -all -inline -not -exact $added $driver]
      odb::dbInst_destroy $driver
      if {[llength [$net getITerms]] == 0} {
        set made [lsearch -all -inline -not -exact $made $net]
        odb::dbNet_destroy $net
      }
      lappend queue {*}$inputs
    }
    return $removed
  }

  # placed pins of a cell's signal nets, high-fanout nets left out
  proc neighbours {inst} {
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
      set others [$net getITerms]
      if {[llength $others] > 24} continue
      foreach other $others {
        set cell [$other getInst]
        if {$cell eq $inst || ![$cell isPlaced]} continue
        lappend points [$cell getLocation]
      }
    }
    return $points
  }

  proc mean {points} {
    set sum_x 0
    set sum_y 0
    foreach point $points {
      lassign $point x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $points]
    list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  }

  # Each added cell goes to the mean of the placed pins on its nets, in
  # passes until all are placed. The first positions of a cone's inner
  # cells come from its leaves alone, which can lie 600 um apart, and the
  # cone then ran through long wires (try eco function 5). Further passes
  # move every added cell to the mean of its neighbours, added ones
  # included, which draws each cone together between its leaves. The
  # legaliser then finds free sites.
  proc place_added {{passes 40}} {
    variable added
    set waiting $added
    while {[llength $waiting]} {
      set left {}
      foreach inst $waiting {
        set points [neighbours $inst]
        if {![llength $points]} {
          lappend left $inst
          continue
        }
        $inst setLocation {*}[mean $points]
        $inst setPlacementStatus PLACED
      }
      if {[llength $left] == [llength $waiting]} {
        fail "[llength $left] added cells have no placed neighbour"
      }
      set waiting $left
    }
    for {set pass 0} {$pass < $passes} {incr pass} {
      set moves {}
      foreach inst $added {
        set points [neighbours $inst]
        if {[llength $points]} {
          lappend moves $inst [mean $points]
        }
      }
      foreach {inst location} $moves {
        $inst setLocation {*}$location
      }
    }
  }

  # The scan pins of the added registers hang on nets of the release
  # (the scan enable's leaf and the predecessor's output), which repair
  # may not touch, so each such net drives them through a buf_2 of its
  # own, named as a leaf buffer.
  proc buffer_scan_pins {} {
    variable block
    variable added
    variable made
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2]
    set own {}
    foreach inst $added {
      dict set own $inst 1
    }
    set loads {}
    foreach inst $added {
      foreach pin {SCE SCD} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        if {[lsearch -exact $made $net] >= 0} continue
        dict lappend loads $net $iterm
      }
    }
    set index 0
    dict for {net iterms} $loads {
      set buffer [odb::dbInst_create $block $master eco_leaf_scan_$index]
      set buffered [odb::dbNet_create $block eco_leaf_scan_net_$index]
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $buffered
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $buffered
      lappend added $buffer
      lappend made $buffered
      incr index
    }
    return $index
  }

  # Each buffer of buffer_leaves (kind leaf) or isolate (kind isolate) is
  # put beside its driver, so the net that it isolates stays short. Two
  # sites lie between them, since an a222oi_1 takes a padding of one on its
  # right for npc.2 and legalization leaves a buffer on a free site alone.
  proc seat_buffers {kind} {
    variable block
    variable added
    set gap [expr {2 * [[[lindex [$block getRows] 0] getSite] getWidth]}]
    set seated {}
    foreach inst $added {
      if {![regexp "^eco_${kind}_(scan_)?\\d+\$" [$inst getName]]} continue
      set input [[$inst findITerm A] getNet]
      foreach iterm [$input getITerms] {
        set driver [$iterm getInst]
        if {[$iterm isOutputSignal] && [$driver isPlaced]} {
          lassign [$driver getLocation] x y
          $inst setLocation [expr {$x + [[$driver getMaster] getWidth] + $gap}] $y
          $inst setPlacementStatus PLACED
          lappend seated $inst
        }
      }
    }
    return $seated
  }

  # A changed register of the smallest size whose output is also a cone's
  # leaf drives the release's loads and a leaf buffer on a net that the
  # repair may not touch, so it takes the next size up.
  proc upsize_leaf_registers {} {
    variable redriven
    variable leaves
    set nets {}
    foreach net [dict values $leaves] {
      dict set nets $net 1
    }
    set resized {}
    foreach inst [lsort -unique -command eco::by_name $redriven] {
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*__s?dfx?[a-z]*_)1$} $master -> stem]} continue
      set output [$inst findITerm Q]
      if {$output eq "NULL" || ![dict exists $nets [$output getNet]]} continue
      $inst swapMaster [[ord::get_db] findMaster ${stem}2]
      lappend resized $inst
    }
    return $resized
  }

  # Every cell made or resized since cells_before keeps extra free sites
  # on each side, or more where its master's npc padding asks for it, as an
  # instance's padding hides the master's, and legalization let a new cell
  # abut a release cell that wants a free site beside it (try eco function
  # 17). Legalization honours the padding of the cells that it moves, not
  # that of locked ones (tries eco function 18 and 19).
  proc pad_new_cells {cells_before padding_file {extra 1}} {
    variable block
    set sides {}
    set handle [open $padding_file]
    foreach line [split [read $handle] \n] {
      if {[regexp {^set_placement_padding -masters (\S+) -left (\d+) -right (\d+)} $line -> master left right]} {
        dict set sides $master [list $left $right]
      }
    }
    close $handle
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      set name [$inst getName]
      if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] eq $master} continue
      lassign [expr {[dict exists $sides $master] ? [dict get $sides $master] : {0 0}}] left right
      dpl::set_padding_inst $inst [expr {max($left, $extra)}] [expr {max($right, $extra)}]
    }
  }

  # Every cell and net made since the release's database was read joins
  # the added cells and new nets, so that a later repair may touch them.
  proc adopt {cells_before pins_before} {
    variable block
    variable added
    variable made
    foreach inst [$block getInsts] {
      if {![dict exists $cells_before [$inst getName]] && [lsearch -exact $added $inst] < 0} {
        lappend added $inst
      }
    }
    foreach net [$block getNets] {
      if {![dict exists $pins_before [$net getName]] && [lsearch -exact $made $net] < 0} {
        lappend made $net
      }
    }
  }

  # The added cells of one unit go into an inclusive region of the given
  # box, each moved to the nearest point of it. Returns the region.
  proc gather {unit box} {
    variable block
    variable added
    lassign $box x0 y0 x1 y1
    set region [odb::dbRegion_create $block eco_$unit]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    foreach inst $added {
      if {![string match $unit/* [$inst getName]]} continue
      lassign [$inst getLocation] x y
      set x [expr {min(max($x, $x0), $x1 - [[$inst getMaster] getWidth])}]
      set y [expr {min(max($y, $y0), $y1 - [[$inst getMaster] getHeight])}]
      $inst setLocation $x $y
      $region addInst $inst
    }
    return $region
  }

  # Every cell and net of the release is held against repair but the
  # added cells, the changed registers, the scan successors of the added
  # registers and the new nets, so the repair
  # cannot reach into the release's logic. The nets that join the cones to
  # it are held as well: buffering one of them moves loads of held cells.
  # Returns what it held, to be freed again.
  proc hold_release_logic {} {
    variable block
    variable added
    variable made
    variable redriven
    variable successors
    set open {}
    foreach object [concat $added $redriven $successors $made] {
      dict set open $object 1
    }
    set held {}
    foreach inst [$block getInsts] {
      if {![dict exists $open $inst] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
      }
    }
    foreach net [$block getNets] {
      if {[$net isSpecial] || [dict exists $open $net] || [$net isDoNotTouch]} continue
      $net setDoNotTouch 1
      lappend held $net
    }
    return $held
  }

  proc free {held} {
    foreach object $held {
      $object setDoNotTouch 0
    }
  }
}
