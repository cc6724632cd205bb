source flow/pipe/corners.tcl

read_db $build/5_cts.odb
load_settings
reload_constraints
set_propagated_clock [all_clocks]
set reports $build/reports
file mkdir $reports

# global route
# The M6 bands are routing blockages in the database, so the router sees
# them as zero capacity. With 0.25 on every layer, M2 carried 46% of its
# capacity and M5 15%, and most of the detailed router's first-pass
# markers were on M2 (runs/pipe_first_pass.rst). Derating M2 to 0.5, M3 to
# 0.4 and M4 to 0.3 left the global route unfinished after 40 minutes
# (run pipe-7), so every layer stays at 0.25.
set_global_routing_layer_adjustment M2-M6 0.25
proc total_overflow {route_log} {
    if {![regexp {Total\s+\d+\s+\d+\s+\S+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $route_log -> overflow]} {
        error "no overflow total in the global route report"
    }
    return $overflow
}
tee -variable route_log -quiet [list global_route -congestion_iterations 50 -allow_congestion -verbose \
                                    -congestion_report_file $reports/6_route_congestion.rpt]
puts $route_log
set overflow [total_overflow $route_log]
puts "overflow after global route $overflow"

# repair with global route parasitics
estimate_parasitics -global_routing

report_worst_slack -max
report_worst_slack -min

# Hold opens again once the repaired nets are rerouted, so a second round
# follows. In run pipe-9, repair to the bare limits left 38 pins over the
# 320 ps slew limit at SS after detailed routing (worst 345 ps, sinks of a
# few wide fan-outs), setup +1.7 ps and hold -0.0002 ps at FF at sign-off:
# the routed wires are longer than the global route's. Slew and
# capacitance are therefore repaired with 15% and 10% margins, setup with
# 10 ps and hold with 15 ps.
# Case analysis holds scan_en and test_mode, and repair_design leaves such
# nets alone, so the scan-enable net was repaired only on the placement's
# wires in the tree stage: routed, 28 SE pins of u_stats.u_reports came to
# 342 ps at FF against 320 (run pipe-28). The case is lifted for
# repair_design in each round.
#
foreach round {1 2} {
    global_route -start_incremental
    unset_case_analysis [get_ports {scan_en test_mode}]
    repair_design -slew_margin 15 -cap_margin 10
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    repair_timing -setup -setup_margin 10 -repair_tns 100
    repair_timing -hold -hold_margin 15 -max_buffer_percent 10
    detailed_placement
    tee -variable route_log -quiet [list global_route -end_incremental -allow_congestion -verbose \
                                        -congestion_report_file $reports/6_route_congestion_repair.rpt]
    puts $route_log
    if {[regexp {Total\s+\d+\s+\d+\s+\S+%} $route_log]} {
        set overflow [total_overflow $route_log]
    }
    puts "overflow after repair round $round $overflow"
    estimate_parasitics -global_routing
}

# a last round where the second round's route left a miss
# The hold repair of the second round stops where setup would break on the
# placement's wires, and the route that follows is longer: on the first
# try of leaves of 12 registers, three packet inputs behind four or five
# hold buffers came out at -33.0, -8.9 and -5.0 ps. Setup was then repaired
# once more on this route's parasitics, but hold was not, and the rerouted
# nets take hold down again: run pipe-28 left this stage at +3.9 ps of hold
# and the sign-off at -1.7 ps at FF, trial pipe-29 left it at -2.0 ps. The
# round now runs where setup misses or hold is under 10 ps, and repairs
# hold to the second round's 15 ps after setup; hold repair keeps setup.
set last_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set last_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "after repair round 2: worst setup slack %.1f ps, hold %.1f ps" $last_setup $last_hold]
if {$last_setup < 0.0 || $last_hold < 10.0} {
    global_route -start_incremental
    repair_timing -setup -setup_margin 10 -repair_tns 100
    repair_timing -hold -hold_margin 15 -max_buffer_percent 10
    detailed_placement
    tee -variable route_log -quiet [list global_route -end_incremental -allow_congestion -verbose \
                                        -congestion_report_file $reports/6_route_congestion_repair.rpt]
    puts $route_log
    if {[regexp {Total\s+\d+\s+\d+\s+\S+%} $route_log]} {
        set overflow [total_overflow $route_log]
    }
    puts "overflow after the last round $overflow"
    estimate_parasitics -global_routing
}
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {fanout cap slew input_pin} -digits 1 > $reports/6_groute_setup.rpt
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
puts [format "global route: worst setup slack %.1f ps, hold %.1f ps" $setup_slack \
          [sta::time_sta_ui [sta::worst_slack_cmd min]]]
report_tns

# clock-pin slew on the global route's parasitics at SS, the leaves' wires
# on the layers that the router gave them
set slews {}
foreach pin [all_registers -clock_pins] {
    lappend slews [list [get_property $pin slew_max] [get_full_name $pin]]
}
set slews [lsort -real -decreasing -index 0 $slews]
puts [format "clock-pin slew at SS on global route: worst %.1f ps (%s), %d pins over 55 ps, %d over 60 ps" \
          [lindex $slews 0 0] [lindex $slews 0 1] \
          [llength [lmap entry $slews {expr {[lindex $entry 0] > 55.0 ? 1 : [continue]}}]] \
          [llength [lmap entry $slews {expr {[lindex $entry 0] > 60.0 ? 1 : [continue]}}]]]
write_db $build/6_1_global_route.odb
set handle [open $reports/6_1_global_route.txt w]
puts $handle [list $overflow $setup_slack]
close $handle
