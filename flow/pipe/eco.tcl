source flow/pipe/corners.tcl
set_thread_count 8

read_db $build/6_route.odb
load_settings
reload_constraints
set_propagated_clock [all_clocks]
set reports $build/reports
file mkdir $reports
set block [ord::get_db_block]

# metal-free ECO on the routed database
# The misses left after the router are mended first by changing the flavour
# of cells on their paths. The kit's R, L and SL cells share their layout but
# for the implant, so the wires stay as routed and only the GDS changes. What
# the swaps leave is mended with new cells in the next stage (eco_route.tcl).

# parasitics from the routed wires, extracted in a session of their own
# (extract.tcl), the same extraction under each corner
foreach corner {ss ff} {
    read_spef -corner $corner $build/6_eco_before.spef
}
proc slacks {} {
    return [list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::endpoint_violation_count max] \
        [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::endpoint_violation_count min] \
        [sta::max_slew_violation_count]]
}
set before [slacks]
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [$inst getMaster]
}

# the kit's flavours of one cell, slowest first
set flavours {R L SL}
proc flavour_of {master} {
    if {[regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [$master getName] -> stem flavour]} {
        return [list $stem $flavour]
    }
    return {}
}
# cells that drive the clock tree keep their flavour
proc drives_clock {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}
proc swap_to {inst flavour} {
    if {[drives_clock $inst]} {
        return 0
    }
    lassign [flavour_of [$inst getMaster]] stem
    set master [[ord::get_db] findMaster $stem$flavour]
    if {$master eq "NULL" || [$master getWidth] != [[$inst getMaster] getWidth]} {
        return 0
    }
    $inst swapMaster $master
    return 1
}

# Each swap marks its nets for the global router, which crashes in
# swapMaster unless its incremental mode is open. The mode is never closed,
# since no net is routed again, and this session's database is not written.
global_route -start_incremental

# setup: faster flavours on the failing paths
repair_timing -setup -sequence vt_swap -skip_pin_swap -skip_buffer_removal -skip_last_gasp \
    -setup_margin 5 -repair_tns 100

# slew: each driver of a pin over its limit moves to the next faster
# flavour, a stronger drive, unless that costs setup; two rounds
set slew_swaps 0
for {set round 0} {$round < 2} {incr round} {
    set drivers [dict create]
    tee -variable text -quiet {report_check_types -max_slew -violators}
    foreach {line name} [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $text] {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} continue
        foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
            dict set drivers [sta::sta_to_db_inst [get_cells -of_objects $driver]] 1
        }
    }
    foreach inst [dict keys $drivers] {
        set name [$inst getName]
        lassign [flavour_of [$inst getMaster]] stem flavour
        set next [lindex $flavours [expr {[lsearch $flavours $flavour] + 1}]]
        if {$flavour eq "" || $next eq ""} continue
        set old [[$inst getMaster] getName]
        set setup [sta::worst_slack_cmd max]
        if {![swap_to $inst $next]} continue
        if {[sta::worst_slack_cmd max] < min($setup, 0.0)} {
            $inst swapMaster [[ord::get_db] findMaster $old]
        } else {
            incr slew_swaps
        }
    }
}

# hold: cells on the paths under 8 ps at FF move to the next slower
# flavour while setup through them keeps 20 ps. The 8 ps are the hold
# target of the next stage: the sign-off read this stage's +6.8 ps as
# -0.7 ps (run pipe-22, in_ts[26] to u_input.skid_fields[26]), and a swap
# needs no new wire. Registers keep their flavour, since a register's
# flavour changes the load on its clock leaf: in a trial on pipe-22's route
# that swapped registers too, the hold from scan_in[1] to
# u_stats.u_reports.spare[116] at SS went from +0.4 to -0.5 ps in the
# sign-off, and without register swaps every hold check passed.
set hold_swaps 0
# the cells are listed before any swap, since a swap leaves the paths found
# before it stale
set candidates {}
foreach path [find_timing_paths -path_delay min -group_path_count 200 -slack_max 8.0 -sort_by_slack] {
    foreach point [lrange [get_property $path points] 0 end-1] {
        set pin [get_property $point pin]
        if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "output"} {
            set candidate [list [sta::sta_to_db_inst [get_cells -of_objects $pin]] $pin]
            if {[lsearch -exact $candidates $candidate] < 0} {
                lappend candidates $candidate
            }
        }
    }
}
foreach candidate $candidates {
    lassign $candidate inst pin
    set name [$inst getName]
    lassign [flavour_of [$inst getMaster]] stem flavour
    set index [lsearch $flavours $flavour]
    if {$index <= 0 || [$inst findITerm CLK] ne "NULL"} continue
    set old [[$inst getMaster] getName]
    set hold [sta::worst_slack_cmd min]
    set setup [sta::worst_slack_cmd max]
    if {![swap_to $inst [lindex $flavours [expr {$index - 1}]]]} continue
    # the pin's setup slack, in the SDC's unit (ps)
    set setup_here [get_property $pin slack_max]
    if {$setup_here < 20.0 || [sta::worst_slack_cmd max] < min($setup, 0.0)
        || [sta::worst_slack_cmd min] < $hold} {
        $inst swapMaster [[ord::get_db] findMaster $old]
    } else {
        incr hold_swaps
    }
}

puts "ECO: $slew_swaps swaps for slew, $hold_swaps for hold"

# the swaps, for the database step (scripts/apply_swaps.py)
set block [ord::get_db_block]
if {[llength [$block getInsts]] != [dict size $masters]} {
    error "the ECO added or removed cells"
}
set swapped 0
set left_out 0
set handle [open $::env(SWAPS) w]
foreach inst [$block getInsts] {
    set old [dict get $masters [$inst getName]]
    set new [$inst getMaster]
    if {$old eq $new} continue
    set flavour {_ASAP7_75t_(R|L|SL)$}
    if {[regsub $flavour [$old getName] {}] eq [regsub $flavour [$new getName] {}]
        && [$old getWidth] == [$new getWidth]} {
        puts $handle "[$inst getName] [$old getName] [$new getName]"
        incr swapped
    } else {
        $inst swapMaster $old
        incr left_out
    }
}
close $handle
set after [slacks]

set report [open $::env(REPORT) w]
puts $report [format "before ECO: worst setup slack %.1f ps, %d endpoints; worst hold slack %.1f ps, %d endpoints; %d slew violations" {*}$before]
puts $report "ECO: $swapped cells change flavour ($slew_swaps for slew, $hold_swaps for hold, the rest for setup), $left_out other changes left out"
puts $report [format "after ECO: worst setup slack %.1f ps, %d endpoints; worst hold slack %.1f ps, %d endpoints; %d slew violations" {*}$after]
close $report
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $reports/6_eco_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/6_eco_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_eco_electrical.rpt
