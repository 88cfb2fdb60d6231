namespace eval pins {
  proc bus {name width} {
    set names {}
    for {set bit 0} {$bit < $width} {incr bit} {
      lappend names "$name\[$bit\]"
    }
    return $names
  }

  # tracks of a layer along one axis: {offset pitch} in um
  proc track {layer axis} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
    if {$axis eq "x"} {
      set origins [$grid getGridX]
    } else {
      set origins [$grid getGridY]
    }
    set offset [expr {double([lindex $origins 0]) / $dbu}]
    set pitch [expr {double([lindex $origins 1] - [lindex $origins 0]) / $dbu}]
    return [list $offset $pitch]
  }

  proc snap {value layer axis} {
    lassign [track $layer $axis] offset pitch
    return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
  }

  # Spread names along an edge at a pitch, centred on a position, or with the
  # anchor pin exactly there. Horizontal edges take the vertical layer.
  proc row {edge vertical_layer horizontal_layer x y pitch names {anchor ""}} {
    set count [llength $names]
    set first [expr {-($count - 1) / 2.0}]
    if {$anchor ne ""} {
      set first [expr {-[lsearch -exact $names $anchor]}]
    }
    set index 0
    foreach name $names {
      set offset [expr {($first + $index) * $pitch}]
      incr index
      # the pin shape lies inside the die, against its edge
      switch $edge {
        south {
          set layer $vertical_layer
          set location [list [snap [expr {$x + $offset}] $layer x] [expr {$y + 0.5}]]
          set size {0.28 1.0}
        }
        notch_horizontal {
          set layer $vertical_layer
          set location [list [snap [expr {$x + $offset}] $layer x] [expr {$y - 0.5}]]
          set size {0.28 1.0}
        }
        west {
          set layer $horizontal_layer
          set location [list [expr {$x + 0.5}] [snap [expr {$y + $offset}] $layer y]]
          set size {1.0 0.3}
        }
        notch_vertical {
          set layer $horizontal_layer
          set location [list [expr {$x - 0.5}] [snap [expr {$y + $offset}] $layer y]]
          set size {1.0 0.3}
        }
      }
      place_pin -pin_name $name -layer $layer -location $location -pin_size $size -placed_status
    }
  }

  proc check_all_placed {} {
    set loose {}
    foreach term [[ord::get_db_block] getBTerms] {
      if {[$term getSigType] in {POWER GROUND}} continue
      if {[$term getFirstPinPlacementStatus] eq "NONE"} {
        lappend loose [$term getName]
      }
    }
    if {[llength $loose]} {
      error "pins: not placed: $loose"
    }
  }
}
