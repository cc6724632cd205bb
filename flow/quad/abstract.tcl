source [file dirname [info script]]/kit.tcl
set_thread_count 4

read_db $::env(PIPE_ODB)

# placement view
# the supply pins are cut into 2 um pieces, since the drop analysis ties an instance's
# current to the centre of each of its pin shapes. the top then feeds the partition
# all along its M6 straps, as the cells do, and not at the middle of each strap.
if {$::env(VIEW) eq "lef"} {
  set block [ord::get_db_block]
  set piece [expr {2 * [$block getDbUnitsPerMicron]}]
  foreach port [$block getBTerms] {
    if {[$port getSigType] ni {POWER GROUND}} continue
    foreach pin [$port getBPins] {
      set shapes {}
      foreach box [$pin getBoxes] {
        lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      odb::dbBPin_destroy $pin
      set pin [odb::dbBPin_create $port]
      foreach shape $shapes {
        lassign $shape layer left low right high
        for {set x $left} {$x < $right} {set x [expr {$x + $piece}]} {
          odb::dbBox_create $pin $layer $x $low [expr {min($x + $piece, $right)}] $high
        }
      }
      $pin setPlacementStatus FIRM
    }
  }
  write_abstract_lef -bloat_occupied_layers $::env(OUT)

  # M6 over the stub zones
  # The partition blocks its own M6 beside each packet stub, as far as the
  # longer of its neighbours reaches, so the top may land V6 anywhere along a
  # stub. M6 is left out of the obstruction there: each slice of the height
  # is obstructed from the end of what reaches in from the west edge to the
  # start of what reaches in from the east, and the bands and the supply
  # straps over the whole width (the top's V6 lands on a strap through the
  # obstruction). A stub or blockage within one spacing of a slice counts for
  # it, so that the spacing beside a stub stays open too.
  set micron [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set spacing [expr {round(0.032 * $micron) + 1}]
  set reaches {}
  set bands {}
  foreach port [$block getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M6"} continue
        if {[$port getSigType] in {POWER GROUND}} {
          lappend bands [list [$box yMin] [$box yMax]]
        } else {
          lappend reaches [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
        }
      }
    }
  }
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne "M6"} continue
    if {[$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]} {
      lappend bands [list [$box yMin] [$box yMax]]
    } else {
      lappend reaches [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
    }
  }
  if {[llength $reaches] == 0} {
    error "no packet stubs found on M6"
  }
  set cuts [list [$die yMin] [$die yMax]]
  foreach item [concat $reaches $bands] {
    lappend cuts [lindex $item 0] [lindex $item 1]
  }
  set cuts [lsort -integer -unique $cuts]
  proc lef_rect {left low right high} {
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    return [format "     RECT  %.4f %.4f %.4f %.4f ;\n" [expr {double($left) / $micron}] [expr {double($low) / $micron}] \
              [expr {double($right) / $micron}] [expr {double($high) / $micron}]]
  }
  set slices {}
  foreach low [lrange $cuts 0 end-1] high [lrange $cuts 1 end] {
    set west [$die xMin]
    set east [$die xMax]
    set band 0
    foreach item $bands {
      if {[lindex $item 0] <= $low && [lindex $item 1] >= $high} {
        set band 1
      }
    }
    if {!$band} {
      foreach item $reaches {
        lassign $item item_low item_high left right
        if {$item_low >= $high + $spacing || $item_high <= $low - $spacing} continue
        if {$left <= [$die xMin]} {
          set west [expr {max($west, $right)}]
        } elseif {$right >= [$die xMax]} {
          set east [expr {min($east, $left)}]
        }
      }
    }
    # neighbouring slices with the same reach share one rectangle
    if {[llength $slices] > 0 && [lrange [lindex $slices end] 2 3] eq [list $west $east]} {
      lset slices end 1 $high
    } else {
      lappend slices [list $low $high $west $east]
    }
  }
  set rects ""
  foreach slice $slices {
    lassign $slice low high west east
    if {$east > $west} {
      append rects [lef_rect $west $low $east $high]
    }
  }
  set handle [open $::env(OUT)]
  set lef [read $handle]
  close $handle
  set start [string first "\n  OBS\n" $lef]
  if {$start < 0} {
    error "no obstruction section in the abstract"
  }
  set obstruction [string range $lef $start end]
  set pattern {(\n\s*LAYER M6 ;\n)\s*RECT [^;]*;\n}
  if {[regsub $pattern $obstruction "\\1$rects" obstruction] != 1} {
    error "no single M6 obstruction in the abstract"
  }
  set lef [string range $lef 0 [expr {$start - 1}]]$obstruction
  set handle [open $::env(OUT) w]
  puts -nonewline $handle $lef
  close $handle
  exit
}

# timing view, one corner per session
# The view is written from the partition after its clock tree. Before the tree
# its clock gates drive their registers unbuffered, and the view then carries a
# clock tree path of about 1.8 ns that the top's ideal clock subtracts from every
# output arc.
# the partition's constraints are read without their drivers and loads, since
# write_timing_model adds both to every arc (25 ps of clock driver on ASAP7) and the
# top times its own nets
rename set_driving_cell {}
rename set_load {}
proc set_driving_cell {args} {}
proc set_load {args} {}
set ::clock_tree_built 1
read_sdc $::env(PIPE_SDC)
# scan enable
# The constraints of mode func hold scan_en at 0, and a view written so has
# no arc for it: the top's own sign-off then left scan_en into the
# partitions' clock gates untimed in mode shift, where flat timing missed by
# 766.9 ps (runs quad-34 and pipe-28). The case is moved from the port to the
# scan flops' SE pins, so that the view carries scan_en's setup and hold into
# the partition's clock gates, as the partition's mode shift times it (which
# holds the SE pins at 1 and leaves them untimed), while every other arc is
# that of mode func. The top holds scan_en at 0 in mode func, where the arcs
# carry a constant.
unset_case_analysis [get_ports scan_en]
set scan_enables [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ SDF*"] \
                    -filter "lib_pin_name == SE"]
if {[llength $scan_enables] == 0} {
  error "no scan flop's SE pin to hold at 0"
}
set_case_analysis 0 $scan_enables
set_propagated_clock [all_clocks]

source $kit/setRC.tcl
if {[info exists ::env(PIPE_SPEF)]} {
  read_spef $::env(PIPE_SPEF)
} else {
  estimate_parasitics -placement
}

# mean register clock arrival, the reference of the partition's port budgets,
# which the top's spine registers are balanced to
set handle [open [file rootname $::env(OUT)]_latency.txt w]
puts $handle [format %.1f [mean_clock_arrival clk]]
close $handle

write_timing_model -library_name telemetry_pipe_[string tolower $corner] -cell_name telemetry_pipe $::env(OUT)
