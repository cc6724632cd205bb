foreach name {CELL NETLIST SDC OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "view ports: $name is not set"
  }
}
foreach name {NETLIST SDC PIPE_LIB} {
  if {[info exists ::env($name)] && ![file exists $::env($name)]} {
    error "view ports: $::env($name) is missing"
  }
}

# the level's own netlist in mode func
source flow/quad/kit.tcl
if {[info exists ::env(PIPE_LIB)]} {
  read_liberty $::env(PIPE_LIB)
}
read_verilog $::env(NETLIST)
link_design $::env(CELL)
set ::clock_tree_built 1
read_sdc $::env(SDC)

# every port bit with its direction and the value that the timer holds it
# at, from a tie cell or case analysis (X when it toggles)
set handle [open $::env(OUT) w]
set held 0
foreach port [get_ports *] {
  set value [sta::pin_sim_logic_value [sta::get_port_pin $port]]
  if {$value ne "X"} {
    incr held
  }
  puts $handle "[get_full_name $port] [get_property $port direction] $value"
}
close $handle
puts "view ports: [llength [get_ports *]] ports of $::env(CELL), $held held constant"
