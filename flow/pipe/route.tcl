source flow/pipe/corners.tcl
# The router takes 12 of the 15 cores; the top's stages wait for the
# partition's views.
set_thread_count 12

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
# when nothing else holds it (run pipe-28: 111 minutes, no marker). Run
# pipe-31 held 6 markers (M2 end-of-line, M3 spacing) from its 35th pass to
# its 52nd, while its stubborn-tile passes grew from 3 to 26 minutes each,
# and was stopped after 4.4 hours. The router therefore ends at its 36th
# pass, writes its markers every 4 passes, and what it leaves is mended in
# route_markers.tcl: the cells at each marker move and their nets are routed
# again.
# A database routed already (ROUTED, for example 6_route_dr.odb of a run
# whose marker step stopped) skips the router and goes to the marker step.
set end_pass 36
if {[info exists ::env(ROUTED)]} {
    read_db $::env(ROUTED)
    load_settings
    reload_constraints
    set_propagated_clock [all_clocks]
    puts "detailed route taken from $::env(ROUTED)"
} else {
    read_db $build/6_1_global_route.odb
    load_settings
    reload_constraints
    set_propagated_clock [all_clocks]
    detailed_route -verbose 1 -output_drc $reports/6_route_drc.rpt -droute_end_iter $end_pass \
        -drc_report_iter_step 4
    write_db $build/6_route_dr.odb
}
proc router_violations {file} {
    if {![file exists $file]} {
        return 0
    }
    set handle [open $file]
    set count [regexp -all -line {^\s*violation type} [read $handle]]
    close $handle
    return $count
}
set violations [router_violations $reports/6_route_drc.rpt]
puts "router violations $violations"
if {$violations > 0} {
    source flow/pipe/route_markers.tcl
    set violations [router_violations $reports/6_route_drc.rpt]
    puts "router violations after the marker step $violations"
}

check_antennas -report_file $reports/6_route_antenna.rpt
write_db $build/6_route.odb
