source flow/pipe/corners.tcl
# The router takes 8 of the 15 cores, beside the top's stages. On 12 it
# ran its first 9 passes in 59 minutes against 61 on 8 (runs pipe-32 and
# pipe-31).
set_thread_count 8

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
# With the stubs graded to their landings it ends within its default passes
# when nothing else holds it (run pipe-28: 111 minutes, no marker). Runs
# pipe-31 and pipe-32 (on 8 and 12 threads, the same markers at every pass)
# came down to 6 markers at pass 35, in the south-west corner beside the
# core's strap pair at x 19.4 to 19.7 um, and pipe-31 kept them to pass 52
# while its stubborn-tile passes grew from 3 to 26 minutes each. The router
# therefore ends at its 36th pass and writes its markers every 4 passes;
# markers that it leaves fail the sign-off's routing check.
set end_pass 36
read_db $build/6_1_global_route.odb
load_settings
reload_constraints
set_propagated_clock [all_clocks]
detailed_route -verbose 1 -output_drc $reports/6_route_drc.rpt -droute_end_iter $end_pass \
    -drc_report_iter_step 4
set violations 0
if {[file exists $reports/6_route_drc.rpt]} {
    set handle [open $reports/6_route_drc.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $handle]]
    close $handle
}
puts "router violations $violations"

check_antennas -report_file $reports/6_route_antenna.rpt
write_db $build/6_route.odb
