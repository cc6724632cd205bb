# mode shift, units ps and fF

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# test controls
# The tester holds scan_en and test_mode high for the whole shift. scan_en is
# held at the scan flops' SE pins rather than at the port, because held at
# the port it also reaches the clock gates' SE pins, and OpenSTA then passes
# no clock through the gates and leaves the registers behind them untimed.
# A netlist from before the scan swap has no scan flop and nothing to hold.
set scan_enables [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ SDF*"] -filter "lib_pin_name == SE"]
if {[llength $scan_enables] > 0} {
  set_case_analysis 1 $scan_enables
}
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] telemetry_pipe_ports.sdc]

# scan enable
# The tester settles scan_en within 4,000 ps of the clock edge at the top's
# port, as it drives the chains, and the top's own scan-enable tree brings
# it to the partition's pin within 2,000 ps more (the constraints document,
# scan enable), so the partition's budget is 6,000 ps and its own tree has
# the rest of the 10 ns shift period.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports scan_en]
set_input_delay {*}$outside -max 6000 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
