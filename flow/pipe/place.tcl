source flow/pipe/setup.tcl

read_db $build/4_1_global_place.odb
load_settings
set_routing_layers -signal M2-M6 -clock M4-M6

# port buffers and electrical repair
# The case analysis on scan_en and test_mode is lifted meanwhile, because
# buffer_ports and repair_design pass over constant nets and would leave
# the scan enable driving every scan flop unbuffered.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

# detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose

# timing at the slow corner, ideal clocks
estimate_parasitics -placement
set reports $build/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {fanout cap slew input_pin} -digits 1 > $reports/4_place_setup.rpt
report_checks -path_delay max -group_path_count 200 -format end > $reports/4_place_endpoints.rpt
report_worst_slack -max
report_tns
report_design_area

# failing endpoints with their start and logic depth, for the rtl
set handle [open $reports/4_place_paths.rpt w]
puts $handle [format "%8s %6s  %s" slack depth "startpoint -> endpoint"]
foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0] {
    set cells {}
    set points [get_property $path_end points]
    foreach point $points {
        set pin [get_property $point pin]
        if {![get_property $pin is_port]} {
            lappend cells [file dirname [get_full_name $pin]]
        }
    }
    set ends [list [file dirname [get_full_name [get_property [lindex $points 0] pin]]] \
                  [file dirname [get_full_name [get_property [lindex $points end] pin]]]]
    set depth 0
    foreach cell [lsort -unique $cells] {
        if {$cell ni $ends} {
            incr depth
        }
    }
    puts $handle [format "%8.1f %6d  %s -> %s" [get_property $path_end slack] $depth \
                      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}
close $handle

# share of SLVT cells
set block [ord::get_db_block]
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
        continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
puts [format "slvt cells %d of %d (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]

write_db $build/4_place.odb
