foreach name {CELL NETLIST SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "netlist check: $name is not set"
  }
}
foreach name {NETLIST SDC PIPE_LIB PORTS} {
  if {[info exists ::env($name)] && ![file exists $::env($name)]} {
    error "netlist check: $::env($name) is missing"
  }
}
set label "[file tail $::env(NETLIST)] with [file tail $::env(SDC)]"
set bare_supplies {}

# the reader and the constraints warn and go on where a name is not found,
# so their messages are caught and such lines stop the check
proc checked {what command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} result]
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {$failed} {
    puts "FAIL netlist $::label: $what: $result"
    exit 1
  }
  foreach line [split $messages "\n"] {
    if {[regexp {instance \\?(\S+)\s+port (VDD|VSS) not found} $line -> instance]} {
      dict incr ::bare_supplies $instance
      continue
    }
    if {[regexp -nocase {not found|matched nothing|matches nothing|not linked|unknown|no such} $line]} {
      puts "FAIL netlist $::label: $what: $line"
      exit 1
    }
  }
}

source flow/quad/kit.tcl
if {[info exists ::env(PIPE_LIB)]} {
  read_liberty $::env(PIPE_LIB)
}
checked "netlist" {read_verilog $::env(NETLIST)}
checked "link" {link_design $::env(CELL)}
set ::clock_tree_built 1
checked "constraints" {read_sdc $::env(SDC)}

# The macros' Liberty has no supply pins, so their VDD and VSS connections
# are left unlinked. Any other cell must link its supplies.
set faults {}
set macros {}
dict for {instance count} $bare_supplies {
  set cell [get_property [get_cells $instance] ref_name]
  if {[string match *_ASAP7_75t_* $cell]} {
    lappend faults "$instance ($cell) has no Liberty pin for its supply"
  } else {
    dict incr macros $cell
  }
}
if {[dict size $macros]} {
  puts "supplies left unlinked on macros: [join [lmap {cell count} $macros {format "%d %s" $count $cell}] {, }]"
}

# every port bit with its direction and the value that the timer holds it
# at, from a tie cell or case analysis (X when it toggles)
set table {}
foreach port [get_ports *] {
  set value [sta::pin_sim_logic_value [sta::get_port_pin $port]]
  dict set table [get_full_name $port] [list [get_property $port direction] $value]
}
if {[info exists ::env(OUT)]} {
  set handle [open $::env(OUT) w]
  dict for {name entry} $table {
    puts $handle "$name $entry"
  }
  close $handle
}

# the same ports as the reference netlist, with supply ports besides
if {[info exists ::env(PORTS)]} {
  set handle [open $::env(PORTS)]
  set reference {}
  foreach line [split [string trim [read $handle]] "\n"] {
    lassign $line name direction
    dict set reference $name $direction
  }
  close $handle
  dict for {name direction} $reference {
    if {![dict exists $table $name]} {
      lappend faults "no port $name"
    } elseif {[lindex [dict get $table $name] 0] ne $direction} {
      lappend faults "port $name is [lindex [dict get $table $name] 0], not $direction"
    }
  }
  dict for {name entry} $table {
    if {![dict exists $reference $name] && $name ni {VDD VSS}} {
      lappend faults "port $name is not in [file tail $::env(PORTS)]"
    }
  }
}

set held [llength [lsearch -all -inline -not -index 1 [dict values $table] X]]
puts "$label: [llength [get_cells *]] instances, [dict size $table] ports, $held held constant"
if {[llength $faults]} {
  foreach fault [lrange $faults 0 9] {
    puts "  $fault"
  }
  puts "FAIL netlist $label: [llength $faults] faults"
  exit 1
}
puts "pass netlist $label"
