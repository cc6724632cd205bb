source flow/pipe/corners.tcl
source flow/pipe/route_again.tcl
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

# clock leaves over the slew target
# The sign-off holds clock pins to 60 ps at TT, about 68 ps at SS on this
# partition (run pipe-22: 83.4 ps at TT where the flow's SS reads 95.1 ps).
# Such leaves are counted here and not split: in run pipe-22 the splits and
# the hold buffers that they brought kept the router from a clean end (137
# markers), and a trial on its routed database with the present swap stage
# split 4 leaves, needed 43 hold buffers and met DRT-1231 again.
source flow/clock_leaves.tcl
set slow_leaves [slow_clock_leaves 60.0]
puts "clock leaves over the slew target, not split: [llength $slow_leaves]"

# The swap stage works hold to 8 ps at FF, since the sign-off's extraction
# read its +6.8 ps as -0.7 ps (run pipe-22), and lands on that figure; new
# cells are tried only for a hold miss or a slew violation that the swaps
# leave, and then mend hold to 8 ps.
set hold_target 8.0
if {$hold < 0.0 || $slew_count > 0} {
    global_route -start_incremental

    # The packet nets keep their wires. Routed again, such a net's new guide
    # can end in a part of its long M6 stub that holds none of its access
    # points, and the router then stops with DRT-1231 (out_data[265] in a
    # trial on run pipe-22 with hold buffers on the packet inputs).
    foreach port [get_ports {in_* out_*}] {
        set_dont_touch [get_nets [get_full_name $port]]
    }

    set copies {}

    # every placed cell stays where it is
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $copies $inst] < 0} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }

    repair_design -slew_margin 5 -cap_margin 5
    repair_timing -hold -hold_margin $hold_target -max_buffer_percent 2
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

    # DRT-1231 stops are handled in route_again.tcl
    route_again $reports/6_eco_route_drc.rpt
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

# The new cells are kept only when the router ends with no violation, since
# the database that they would replace has none. In run pipe-22 the router
# kept 137 markers from its 26th to its 64th pass, most of them shorts and
# spacing beside the split clock leaves and the hold buffers west of the
# depth memory, so the swapped database was passed on.
if {$violations > 0} {
    puts $report "ECO with new cells left out: the swapped database is passed on"
    close $report
    file copy -force $build/6_eco.odb $build/6_eco_route.odb
} else {
    close $report
    write_db $build/6_eco_route.odb
}
