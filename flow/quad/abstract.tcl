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
  # The partition blocks its own M6 beside the packet stubs, so the top may land
  # V6 anywhere along them. M6 is left out of the obstruction there, apart from
  # the bands.
  set micron [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set west [$die xMin]
  set east [$die xMax]
  foreach port [$block getBTerms] {
    set name [$port getName]
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M6"} continue
        if {[string match in_* $name]} {
          set west [expr {max($west, [$box xMax])}]
        } elseif {[string match out_* $name]} {
          set east [expr {min($east, [$box xMin])}]
        }
      }
    }
  }
  if {$west <= [$die xMin] || $east >= [$die xMax]} {
    error "no packet stubs found on M6"
  }
  proc lef_rect {left low right high} {
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    return [format "     RECT  %.4f %.4f %.4f %.4f ;\n" [expr {double($left) / $micron}] [expr {double($low) / $micron}] \
              [expr {double($right) / $micron}] [expr {double($high) / $micron}]]
  }
  set rects [lef_rect $west [$die yMin] $east [$die yMax]]
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne "M6"} continue
    if {[$box xMax] - [$box xMin] < [$die dx]} continue
    foreach {left right} [list [$die xMin] $west $east [$die xMax]] {
      append rects [lef_rect $left [$box yMin] $right [$box yMax]]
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
