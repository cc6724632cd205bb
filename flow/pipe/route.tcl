source flow/pipe/corners.tcl
# The router takes 12 of the 15 cores, beside the top's 4-thread stages.
set_thread_count 12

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
# With every layer derated by 0.25 at global route, the router's passes on
# 12 threads took 25, 35 and 30 minutes and left 25,621, 9,352 and 8,317
# markers (run pipe-11, stopped in its fourth pass). On the faster machine
# of run pipe-15, four passes took 35 minutes in all and left 3,974 markers,
# which became 4,074 routing violations, 544 DRC markers and 231 LVS shorts
# at sign-off. The later passes work only around the markers left, so they
# take less time each; the stage now lets the router go on to its twentieth
# pass, and it stops earlier when none are left.
detailed_route -verbose 1 -droute_end_iter 19 \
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
