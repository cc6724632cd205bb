source flow/pipe/corners.tcl
# The router takes 8 of the 15 cores, beside the top's stages.
set_thread_count 8

read_db $build/6_1_global_route.odb
load_settings
reload_constraints
set_propagated_clock [all_clocks]
set reports $build/reports
file mkdir $reports

# Detailed routing takes most of the run, so it starts only from a clean
# global route with setup within 40 ps of closing. The routed partition has
# come out with better setup than its global route, and the ECO stage mends
# what is left. Run pipe-27 ended its global route at -13.1 ps on the mark
# decision into the count memory's write data, and run pipe-28 at -39.4 ps
# on packet inputs behind four hold buffers; pipe-28 was routed so that the
# repaired RTL has a routed partition, with this miss open.
set handle [open $reports/6_1_global_route.txt]
lassign [read $handle] overflow setup_slack
close $handle
if {$overflow > 0 || $setup_slack < -40.0} {
    error "detailed route skipped: overflow $overflow, worst setup slack $setup_slack ps"
}

# detailed route
# With packet stubs of one length (50 um) the router needed twenty passes
# and three hours on 12 threads and still left 1,153 markers (run pipe-16).
# With the stubs graded to their landings it runs with its default passes.
detailed_route -verbose 1 -output_drc $reports/6_route_drc.rpt
set violations 0
if {[file exists $reports/6_route_drc.rpt]} {
    set handle [open $reports/6_route_drc.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $handle]]
    close $handle
}
puts "router violations $violations"

check_antennas -report_file $reports/6_route_antenna.rpt
write_db $build/6_route.odb
