set_thread_count 2
foreach name {CELL LEF LIB PORTS SDC CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "views check: $name is not set"
  }
}
foreach name {LEF LIB PORTS SDC TOP_NETLIST TOP_SDC TOP_SPEF} {
  if {[info exists ::env($name)] && ![file exists $::env($name)]} {
    error "views check: $::env($name) is missing"
  }
}
set cell $::env(CELL)
set label "$cell $::env(CORNER)"

# the reader warns and goes on where a name is not found, so its messages
# are caught and such lines stop the check
proc checked {what command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} result]
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {$failed} {
    error "views check: $what: $result"
  }
  foreach line [split $messages "\n"] {
    if {[regexp -nocase {not found|no such|unknown|not linked|cannot|missing} $line]} {
      error "views check: $what: $line"
    }
  }
}

proc report_faults {} {
  if {![llength $::faults]} return
  foreach fault [lrange $::faults 0 9] {
    puts "  $fault"
  }
  puts "FAIL views $::label: [llength $::faults] faults"
  exit 1
}

# kit and views
source flow/quad/kit.tcl
set lef_dir $kit/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $lef_dir/fakeregfile_128x64.lef
read_lef $lef_dir/fakeram7_128x64.lef
checked "LEF" {read_lef $::env(LEF)}
checked "Liberty" {read_liberty $::env(LIB)}

set master [[ord::get_db] findMaster $cell]
if {$master eq "NULL"} {
  error "views check: [file tail $::env(LEF)] has no macro $cell"
}
set lib_cell [get_lib_cells -quiet */$cell]
if {$lib_cell eq ""} {
  error "views check: [file tail $::env(LIB)] has no cell $cell"
}

# ports of the level's own netlist, with the value each is held at in mode func
set handle [open $::env(PORTS)]
set ports {}
set constant {}
foreach line [split [string trim [read $handle]] "\n"] {
  lassign $line name direction value
  dict set ports $name $direction
  if {$value ne "X"} {
    lappend constant $name
  }
}
close $handle
if {![dict size $ports]} {
  error "views check: no ports in [file tail $::env(PORTS)]"
}

# pins, directions, arcs and sides
set arcs {}
foreach arc_set [$lib_cell timing_arc_sets] {
  foreach port [list [$arc_set from] [$arc_set to]] {
    if {$port ne "NULL"} {
      dict set arcs [$port name] 1
    }
  }
}
set width [$master getWidth]
set height [$master getHeight]
set micron [[[ord::get_db] getTech] getDbUnitsPerMicron]
set sides {}
set faults {}
set bare {}
dict for {name direction} $ports {
  set pin [$master findMTerm $name]
  if {$pin eq "NULL"} {
    lappend faults "LEF has no pin $name"
    continue
  }
  if {[string tolower [$pin getIoType]] ne $direction} {
    lappend faults "LEF pin $name is [$pin getIoType], the netlist's $direction"
  }
  set box [$pin getBBox]
  set side inside
  if {[$box xMin] <= 0} {
    set side west
  } elseif {[$box xMax] >= $width} {
    set side east
  } elseif {[$box yMin] <= 0} {
    set side south
  } elseif {[$box yMax] >= $height} {
    set side north
  }
  set layers {}
  foreach mpin [$pin getMPins] {
    foreach geometry [$mpin getGeometry] {
      dict set layers [[$geometry getTechLayer] getName] 1
    }
  }
  dict incr sides "$side [join [lsort [dict keys $layers]] ,]"

  if {[$lib_cell find_liberty_port $name] eq "NULL"} {
    lappend faults "Liberty has no pin $name"
  } elseif {![dict exists $arcs $name]} {
    if {$name in $constant} {
      lappend bare $name
    } else {
      lappend faults "Liberty pin $name has no timing group"
    }
  }
}
set supplies {}
foreach pin [$master getMTerms] {
  if {[$pin getSigType] in {POWER GROUND}} {
    dict lappend supplies [$pin getSigType] [$pin getName]
  }
}
foreach type {POWER GROUND} {
  if {![dict exists $supplies $type]} {
    lappend faults "LEF has no $type pin"
  }
}
foreach pin [$master getMTerms] {
  if {[$pin getSigType] ni {POWER GROUND} && ![dict exists $ports [$pin getName]]} {
    lappend faults "LEF pin [$pin getName] is no port of the netlist"
  }
}

puts [format "%s: %d ports, LEF %.3f x %.3f um, supply pins %s" $label [dict size $ports] \
  [expr {double($width) / $micron}] [expr {double($height) / $micron}] [join [concat {*}[dict values $supplies]] ", "]]
puts "pins by side and layer:"
foreach key [lsort [dict keys $sides]] {
  puts [format "  %-20s %5d" $key [dict get $sides $key]]
}
puts "Liberty pins with no arc, held constant in the level: [expr {[llength $bare] ? [join $bare {, }] : {none}}]"

# share of the height that M6 leaves open, at the middle and near the west edge
proc m6_open {master x} {
  set spans {}
  foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getName] eq "M6" && [$box xMin] <= $x && [$box xMax] > $x} {
      lappend spans [list [$box yMin] [$box yMax]]
    }
  }
  set covered 0
  set top 0
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span low high
    set low [expr {max($low, $top)}]
    if {$high > $low} {
      incr covered [expr {$high - $low}]
      set top $high
    }
  }
  return [expr {100.0 * ([$master getHeight] - $covered) / [$master getHeight]}]
}
puts [format "M6 open: %.1f%% of the height at the middle, %.1f%% at 1 um from the west edge" \
  [m6_open $master [expr {$width / 2}]] [m6_open $master $micron]]

report_faults

# timing against the views
if {[info exists ::env(TOP_NETLIST)]} {
  # the partition: the top's final netlist with every partition from the views
  checked "top netlist" {read_verilog $::env(TOP_NETLIST)}
  checked "link" {link_design $::env(TOP)}
  set instances [get_cells -quiet -filter "ref_name == $cell" *]
  if {![llength $instances]} {
    error "views check: no instance of $cell in [file tail $::env(TOP_NETLIST)]"
  }
  foreach instance $instances {
    if {[get_lib_cells -quiet -of_objects $instance] eq ""} {
      lappend faults "[get_full_name $instance] has no timing model"
    }
  }
  set ::clock_tree_built 1
  checked "top constraints" {read_sdc $::env(TOP_SDC)}
  checked "top parasitics" {read_spef $::env(TOP_SPEF)}
  set_propagated_clock [all_clocks]
  set timed "$::env(TOP) with [llength $instances] instances of $cell"
} else {
  # the top: a wrapper of one instance, with the level's own constraints
  set buses {}
  dict for {name direction} $ports {
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
      dict lappend buses $base $bit
    } else {
      dict set buses $name {}
    }
    dict set directions [lindex [split $name {[}] 0] $direction
  }
  set declarations {}
  set connections {}
  dict for {name bits} $buses {
    set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
    lappend declarations "  [dict get $directions $name] $range$name;"
    lappend connections ".$name\($name\)"
  }
  set wrapper $::env(WRAPPER)
  set handle [open $wrapper w]
  puts $handle "module views_wrapper ([join [dict keys $buses] {, }]);"
  puts $handle [join $declarations "\n"]
  puts $handle "  $cell u_block ([join $connections {, }]);"
  puts $handle "endmodule"
  close $handle
  checked "wrapper netlist" {read_verilog $wrapper}
  checked "link" {link_design views_wrapper}
  set ::clock_tree_built 1
  checked "constraints" {read_sdc $::env(SDC)}

  # The budgets count from the mean clock arrival at the block's registers.
  # With ideal clocks the timer takes the model's own clock tree path out
  # again, which puts those registers at the clock edge, as the budgets expect.
  unset_propagated_clock [all_clocks]
  set timed "a wrapper of one $cell"
}

foreach side {max min} {
  set worst [sta::worst_slack_cmd $side]
  if {![string is double -strict $worst] || abs($worst) > 1e-6} {
    lappend faults "no [expr {$side eq "max" ? "setup" : "hold"}] path is timed in $timed"
  } else {
    puts [format "worst %s slack %.1f ps, tns %.1f ps, %s" [expr {$side eq "max" ? "setup" : "hold"}] \
      [sta::time_sta_ui $worst] [sta::time_sta_ui [sta::total_negative_slack_cmd $side]] $timed]
  }
}

report_faults
puts "pass views $label"
