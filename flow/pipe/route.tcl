source flow/pipe/corners.tcl

read_db $build/6_1_global_route.odb
load_settings
reload_constraints
set_propagated_clock [all_clocks]
set reports $build/reports
file mkdir $reports

# Detailed routing takes most of the run, so it starts only from a clean
# global route with setup within 20 ps of closing.
set handle [open $reports/6_1_global_route.txt]
lassign [read $handle] overflow setup_slack
close $handle
if {$overflow > 0 || $setup_slack < -20.0} {
    error "detailed route skipped: overflow $overflow, worst setup slack $setup_slack ps"
}

# detailed route
# The first pass of the router took 42 minutes on 8 threads and left 24,738
# markers, and its second pass had not ended 56 minutes later, so the stage
# ends after the second pass (iteration 1) rather than running to a clean
# route. The markers left are counted below and by sign-off, for the closure
# work.
detailed_route -verbose 1 -droute_end_iter 1 \
    -output_drc $reports/6_route_drc.rpt
set violations 0
if {[file exists $reports/6_route_drc.rpt]} {
    set handle [open $reports/6_route_drc.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $handle]]
    close $handle
}
puts "router violations $violations"

check_antennas -report_file $reports/6_route_antenna.rpt
write_db $build/6_route.odb

# timing with extracted parasitics
# The kit has one set of extraction rules, so both corners read the same
# SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_route.spef
foreach corner {ss ff} {
    read_spef -corner $corner $build/6_route.spef
}
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {fanout cap slew input_pin} -digits 1 > $reports/6_route_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
    -fields {fanout cap slew input_pin} -digits 1 > $reports/6_route_hold.rpt
foreach corner {ss ff} {
    report_clock_skew -setup -scenes $corner -digits 1
    report_clock_skew -hold -scenes $corner -digits 1
    report_checks -path_delay min_max -scenes $corner -format end -group_path_count 5
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
