source [file dirname [info script]]/../quad/kit.tcl
set_thread_count 4

if {[info exists ::env(PIPE_LIB)]} {
  read_liberty $::env(PIPE_LIB)
}
read_db $::env(QUAD_ODB)
set block [ord::get_db_block]

# placement view
if {$::env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT)

  # M6 bands
  # The bands are full-width M6 obstructions in the database, and neither level
  # draws metal in them. They are cut out of the abstract's M6 obstruction so
  # that the chip can route the quadrant's cross-pipeline buses through them.
  set die [$block getDieArea]
  set bands {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne "M6"} continue
    if {[$box xMin] > [$die xMin] || [$box xMax] < [$die xMax]} continue
    lappend bands [list [$box yMin] [$box yMax]]
  }
  if {![llength $bands]} {
    error "no M6 bands in [file tail $::env(QUAD_ODB)]"
  }
  set micron [$block getDbUnitsPerMicron]
  set rects ""
  set low [$die yMin]
  foreach band [lsort -integer -index 0 $bands] {
    lassign $band bottom top
    if {$bottom > $low} {
      append rects [format "     RECT  %.4f %.4f %.4f %.4f ;\n" [expr {double([$die xMin]) / $micron}] \
        [expr {double($low) / $micron}] [expr {double([$die xMax]) / $micron}] [expr {double($bottom) / $micron}]]
    }
    set low [expr {max($low, $top)}]
  }
  if {$low < [$die yMax]} {
    append rects [format "     RECT  %.4f %.4f %.4f %.4f ;\n" [expr {double([$die xMin]) / $micron}] \
      [expr {double($low) / $micron}] [expr {double([$die xMax]) / $micron}] [expr {double([$die yMax]) / $micron}]]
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
  set handle [open $::env(OUT) w]
  puts -nonewline $handle [string range $lef 0 [expr {$start - 1}]]$obstruction
  close $handle
  puts "M6 bands left open: [llength $bands]"
  exit
}

# timing view, one corner per session
# The constraints are read without their drivers and loads, which
# write_timing_model would add to every arc.
rename set_driving_cell {}
rename set_load {}
proc set_driving_cell {args} {}
proc set_load {args} {}
set ::clock_tree_built 1
read_sdc $::env(QUAD_SDC)
# scan enable
# As in the partition's views, the case analysis of mode func moves from
# scan_en to the scan flops' SE pins, so that the view carries scan_en's
# setup and hold into the clock gates (the top's and, through their views,
# the partitions') for mode shift, and every other arc is that of mode func.
unset_case_analysis [get_ports scan_en]
set scan_enables [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ SDF*"] \
                    -filter "lib_pin_name == SE"]
if {[llength $scan_enables] == 0} {
  error "no scan flop's SE pin to hold at 0"
}
set_case_analysis 0 $scan_enables
set_propagated_clock [all_clocks]
source $kit/setRC.tcl
read_spef $::env(QUAD_SPEF)

# clock arrival at the top's registers and at the partitions' clock pins
report_clock_latency -digits 1
set handle [open [file rootname $::env(OUT)]_latency.txt w]
foreach clock {clk tod_clk} {
  puts $handle [format "%s registers mean %.1f" $clock [mean_clock_arrival $clock]]
}
set arrivals {}
foreach pin [get_pins u_pipe*/clk] {
  lappend arrivals [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}
puts $handle [format "clk partition pins %d min %.1f max %.1f" [llength $arrivals] \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
close $handle

write_timing_model -library_name telemetry_quad_[string tolower $corner] -cell_name telemetry_quad $::env(OUT)
