foreach name {CELL NETLIST SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "spef check: $name is not set"
  }
}
foreach name {NETLIST SPEF PIPE_LIB} {
  if {[info exists ::env($name)] && ![file exists $::env($name)]} {
    error "spef check: $::env($name) is missing"
  }
}

source flow/quad/kit.tcl
if {[info exists ::env(PIPE_LIB)]} {
  read_liberty $::env(PIPE_LIB)
}
read_verilog $::env(NETLIST)
link_design $::env(CELL)
read_spef $::env(SPEF)

# every net of the netlist must be annotated
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "spef check: no annotation report"
}
regexp {Found (\d+) partially unannotated drivers} $annotation -> partial

# Drivers with no net, such as the clock tree's dummy loads, have nothing to
# annotate and are counted apart.
set unconnected 0
set missing {}
foreach line [lrange [split $annotation "\n"] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin ne "" && [$pin net] eq "NULL"} {
    incr unconnected
  } else {
    lappend missing $name
  }
}
set label "$::env(CELL) [file tail $::env(SPEF)]"
puts "$label: [llength [get_nets *]] nets, [llength $missing] unannotated, $partial partially annotated, $unconnected drivers with no net"
if {[llength $missing] || $partial} {
  puts "  for example [join [lrange $missing 0 4] {, }]"
  puts "FAIL spef $label"
  exit 1
}
puts "pass spef $label"
