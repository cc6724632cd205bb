source flow/pipe/corners.tcl

read_db $build/6_route.odb
load_settings
reload_constraints
set_propagated_clock [all_clocks]
set reports $build/reports
file mkdir $reports
set block [ord::get_db_block]

# ECO on the routed database
# Timing is read from the routed wires, the misses are repaired, only new
# and resized cells are placed, and only the nets whose pins changed or
# moved are routed again. With nothing to repair, the database passes
# through unchanged, and the router does not run.

# parasitics from the routed wires, the same extraction under each corner
define_process_corner -ext_model_index 0 X
proc extract_routed {file} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $file
    foreach corner {ss ff} {
        read_spef -corner $corner $file
    }
}
extract_routed $build/6_eco_before.spef
set before_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set before_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "before ECO: worst setup slack %.1f ps, hold %.1f ps" $before_setup $before_hold]

# what each cell and net looks like before the edits
proc cell_state {inst} {
    return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc net_state {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [cell_state $inst]]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [cell_state $inst]
}
set nets_before [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set nets_before [$net getName] [net_state $net]
}

# repair
# The margins are those of the global route stage, so that the ECO does
# not spend cells on slack that the router's noise would take back.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 5 -max_buffer_percent 5

# new and resized cells are placed; the rest stay where the router left them
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_state $inst]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement

# wires of the nets whose pins changed or moved are taken up
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq [net_state $net]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
set new_cells [expr {[llength [$block getInsts]] - [dict size $cells_before]}]
puts "ECO: $new_cells cells added, $rerouted nets to route again"
global_route -end_incremental -verbose

# detailed route of the changed nets and the markers left
# The router's passes are bounded as in the route stage.
if {$new_cells != 0 || $rerouted != 0} {
    detailed_route -verbose 1 -droute_end_iter 1 \
        -output_drc $reports/6_eco_drc.rpt
    set violations 0
    if {[file exists $reports/6_eco_drc.rpt]} {
        set handle [open $reports/6_eco_drc.rpt]
        set violations [regexp -all -line {^\s*violation type} [read $handle]]
        close $handle
    }
    puts "router violations $violations"
} else {
    puts "router not run: nothing changed"
}
check_antennas -report_file $reports/6_eco_antenna.rpt
write_db $build/6_eco.odb

extract_routed $build/6_eco_after.spef
puts [format "after ECO: worst setup slack %.1f ps, hold %.1f ps" \
          [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
