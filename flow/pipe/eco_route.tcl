source flow/pipe/corners.tcl
set_thread_count 8

read_db $build/6_eco.odb
load_settings
reload_constraints
set_propagated_clock [all_clocks]
set reports $build/reports
file mkdir $reports
file delete -force $reports/6_eco_route_drc.rpt
set block [ord::get_db_block]

# ECO with new cells on the routed database
# What the flavour swaps leave of hold and slew is mended with buffers and
# resized drivers, and only the nets that they touch are routed again. With
# the packet stubs graded to their landings, a router worker no longer holds
# a stub without its access points (DRT-1231 in runs pipe-13 to pipe-16).

# parasitics of the routed wires, which the swaps left in place
foreach corner {ss ff} {
    read_spef -corner $corner $build/6_eco_before.spef
}
proc slacks {} {
    return [list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::endpoint_violation_count max] \
        [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::endpoint_violation_count min] \
        [sta::max_slew_violation_count]]
}
set before [slacks]
set cells_before [llength [$block getInsts]]
lassign $before setup setup_count hold hold_count slew_count

# each net's pins and their places, to find the nets that change
proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [[$inst getMaster] getName]]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}
set signatures [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set signatures [$net getName] [net_signature $net]
}

if {$hold_count > 0 || $slew_count > 0} {
    global_route -start_incremental

    # every placed cell stays where it is
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }

    repair_design -slew_margin 5 -cap_margin 5
    repair_timing -hold -hold_margin 3 -max_buffer_percent 2
    repair_timing -setup -setup_margin 0 -sequence "sizeup vt_swap" -skip_pin_swap -skip_gate_cloning \
        -skip_buffer_removal -skip_last_gasp
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # wires of the nets whose pins changed are taken up and routed again
    set changed 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set name [$net getName]
        if {[dict exists $signatures $name] && [dict get $signatures $name] eq [net_signature $net]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr changed
    }
    puts "nets routed again: $changed"
    global_route -end_incremental
    detailed_route -verbose 1 -output_drc $reports/6_eco_route_drc.rpt
}
set violations 0
if {[file exists $reports/6_eco_route_drc.rpt]} {
    set handle [open $reports/6_eco_route_drc.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $handle]]
    close $handle
}

set report [open $::env(REPORT) w]
puts $report [format "before: worst setup slack %.1f ps, %d endpoints; worst hold slack %.1f ps, %d endpoints; %d slew violations" {*}$before]
puts $report "cells added: [expr {[llength [$block getInsts]] - $cells_before}]"
puts $report "router violations after the ECO: $violations"
close $report
write_db $build/6_eco_route.odb
