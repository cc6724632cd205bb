source flow/pipe/corners.tcl

read_db $build/4_place.odb
load_settings

# macro clock pins off the tree
# The tree builder gives macros a tree of their own, clocked well apart from
# the registers. Their pins are taken off clk here and hung on the register
# tree once it is built.
set block [ord::get_db_block]
set clock_net [$block findNet clk]
set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq $clock_net && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            lappend macro_pins $iterm
            $iterm disconnect
        }
    }
}
puts "macro clock pins taken off clk: [llength $macro_pins]"

# clock tree
# Leaves of at most 12 registers within 25 um. The global router gives the
# clock layers only to the tree's inner nets, so a leaf routes on M2 and M3
# (about 40 ohm/um against 19 on M5, which the estimate takes). With leaves
# of 20 registers within 40 um, stage 3's beat-clock leaf 12 ran 126 um of
# M2 and M3 with 97 vias and reached 95.1 ps of slew at SS routed (83.4 ps at
# TT on 9 pins, where the sign-off allows 60; run pipe-23). A leaf's slew
# from its wire grows with the square of its length, so the smaller leaves
# are built by the tree builder itself, which balances them, where splitting
# leaves after the tree had cost 28 ps of hold.
set buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list $buffers \
    -sink_clustering_enable -sink_clustering_size 12 -sink_clustering_max_diameter 25 \
    -repair_clock_nets -apply_ndr none
source flow/clock_leaves.tcl
move_leaf_buffers 5.0

# wide leaves
# A leaf of the tree's own levels can still take registers far apart: in
# run pipe-27, 9 registers of u_stats' stage 1 over 42 um, driven from one
# end, came to 150.8 ps of slew at SS on the global route's parasitics. A
# leaf whose registers spread over more than 30 um is split in two, up to
# three times.
for {set round 0} {$round < 3} {incr round} {
    set wide [wide_clock_leaves 30.0]
    puts "clock leaves over 30 um, round $round: [llength $wide]"
    if {[llength $wide] == 0} break
    foreach net $wide {
        split_clock_leaf $net 2
    }
}

# registers on inner nets of the tree
# The tree builder leaves a register now and then on a net that drives a
# level of buffers, and the global router gives the clock layers only to nets
# that clock no register, so such a net of 12 to 14 buffers over the block
# routes on M2 and M3. With leaves of 12 registers, the two such nets
# (u_stats.u_config.cfg_rsp_valid and u_stats.stage5_at_maximum) gave the
# worst clock-pin slew on the global route's parasitics, 72.5 ps at SS. Such a
# register gets a buffer of its own beside it, so that the inner net clocks
# no register.
set block [ord::get_db_block]
set own_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set own_buffers 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set registers {}
    set buffers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock]} continue
        if {[string match *DF* [$master getName]]} {
            lappend registers $iterm
        } else {
            incr buffers
        }
    }
    if {$buffers < 2 || [llength $registers] == 0} continue
    foreach iterm $registers {
        set buffer [odb::dbInst_create $block $own_master clkbuf_own_$own_buffers]
        set leaf [odb::dbNet_create $block clknet_own_$own_buffers]
        $leaf setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $leaf
        $iterm disconnect
        $iterm connect $leaf
        lassign [[$iterm getInst] getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        puts "[[$iterm getInst] getName] on its own buffer clkbuf_own_$own_buffers, off [$net getName] ($buffers buffers)"
        incr own_buffers
    }
}
puts "registers taken off inner tree nets: $own_buffers"
detailed_placement

# macro clock pins onto the register tree
# Each macro gets a buffer of its own beside its clock pins, driven from the
# parent of the nearest register leaf, so the macro sees about the latency
# of a leaf without a long wire from it. A macro clock pin is 25 fF, so the
# buffer is an x12.
proc tree_leaves {net} {
    set leaves {}
    set registers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend leaves {*}[tree_leaves [$output getNet]]
                }
            }
        } elseif {[string match *DF* [[$inst getMaster] getName]]} {
            incr registers
        }
    }
    if {$registers > 0} {
        lappend leaves $net
    }
    return $leaves
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}
set leaves [tree_leaves $clock_net]
puts "register leaves under clk: [llength $leaves]"
if {[llength $leaves] == 0} {
    error "no leaf of the clk tree drives a register"
}
set macro_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set macros {}
foreach iterm $macro_pins {
    dict lappend macros [[$iterm getInst] getName] $iterm
}

# The buffer stands on the core's M5 strap pair nearest its macro's clock
# pins rather than at the pins. A macro clock buffer draws the most current
# of any cell on its rail, and at the pins it stood at the end of a rail
# segment beside the macro, 2.3 um from the segment's first strap: there the
# rail dropped 5.7 mV, 0.81% of VDD and 0.83% of VSS, the partition's worst
# (run pipe-28, clkbuf_macro_3 and clkbuf_macro_1, against 0.8%). The core's
# straps run the core's height; the macro grid's stop at its macros.
set strap_centres [core_strap_pairs]
set macro_buffers {}
set index 0
dict for {name pins} $macros {
    lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y
    set strap ""
    foreach centre $strap_centres {
        if {$strap eq "" || abs($centre - $pin_x) < abs($strap - $pin_x)} {
            set strap $centre
        }
    }
    set best ""
    set best_distance 1e12
    foreach net $leaves {
        lassign [[driver_of $net] getAvgXY] found x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    set leaf_buffer [[driver_of $best] getInst]
    set parent ""
    foreach iterm [$leaf_buffer getITerms] {
        if {[$iterm isInputSignal]} {
            set parent [$iterm getNet]
        }
    }
    set buffer [odb::dbInst_create $block $macro_buffer clkbuf_macro_$index]
    set net [odb::dbNet_create $block clknet_macro_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    foreach iterm $pins {
        $iterm connect $net
    }
    $buffer setLocation [expr {int($strap - [$macro_buffer getWidth] / 2)}] [expr {int($pin_y)}]
    $buffer setPlacementStatus PLACED
    lappend macro_buffers [list $buffer $strap]
    puts [format "%s on clknet_macro_%d from %s, on the strap pair at x %.2f um, %.2f um from its pins" \
              $name $index [$parent getName] [expr {$strap / double([$block getDbUnitsPerMicron])}] \
              [expr {abs($strap - $pin_x) / double([$block getDbUnitsPerMicron])}]]
    incr index
}

# test controls
# Case analysis holds scan_en and test_mode, and repair_design leaves such
# nets alone, so scan_en would drive every SE pin unbuffered. The case is
# lifted for this repair only.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

# clock wires at double spacing
# The clock nets keep the default width. At double width the kit's M4 rule
# against even multiples of the minimum width (M4.W.3) left 235 DRC markers on
# the clock wires (run pipe-18), and the router's Rect Only markers on them
# went away at the default width (trial pipe-20).
set tech [ord::get_db_tech]
set micron [$tech getDbUnitsPerMicron]
set spacings {}
foreach name {M4 M5 M6} {
    set layer [$tech findLayer $name]
    lappend spacings $name [expr {2.0 * [$layer getSpacing] / $micron}]
}
create_ndr -name clock_2s -spacing $spacings
assign_ndr -ndr clock_2s -all_clocks

# propagated clocks and port budgets from the built tree
reload_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set reports $build/reports
file mkdir $reports
report_cts -out_file $reports/5_cts_tree.rpt
report_worst_slack -max
report_worst_slack -min
report_tns

# port registers about their mean latency
# The tree builder balances the ungated registers to the deepest gated
# branch with a chain of delay buffers, and with the graded stubs (run
# pipe-22) that left the ungated port registers (in_ready, out_valid and
# the configuration handshake) 45.4 ps after the mean at SS, past the
# sign-off limit of 5% of the period (44.4 ps). While the latest port
# register is more than 35 ps late and a delay buffer lies on its clock
# path, the delay buffer nearest it is taken out.
proc port_clock_pins {} {
    set cells {}
    foreach {side ports} [list -from [all_inputs -no_clocks] -to [all_outputs]] {
        foreach path_end [find_timing_paths -path_delay max $side $ports -group_path_count 100000 -endpoint_path_count 1] {
            set points [get_property $path_end points]
            set point [expr {$side eq "-from" ? [lindex $points end] : [lindex $points 0]}]
            set cell [get_cells -of_objects [get_property $point pin]]
            dict set cells [get_full_name $cell] $cell
        }
    }
    set clock_pins {}
    foreach cell [dict values $cells] {
        if {![string match *DF* [get_property $cell ref_name]]} {
            continue
        }
        foreach pin [get_pins -of_objects $cell] {
            if {[string match */CLK [get_full_name $pin]]} {
                lappend clock_pins $pin
            }
        }
    }
    return $clock_pins
}
proc port_spread {pins} {
    set arrivals {}
    foreach pin $pins {
        lappend arrivals [list [get_property $pin arrival_max_rise] $pin]
    }
    set mean [expr {[tcl::mathop::+ {*}[lmap arrival $arrivals {lindex $arrival 0}]] / [llength $arrivals]}]
    set latest [lindex [lsort -real -index 0 $arrivals] end]
    set earliest [lindex [lsort -real -index 0 $arrivals] 0]
    return [list $mean [expr {[lindex $latest 0] - $mean}] [lindex $latest 1] [expr {$mean - [lindex $earliest 0]}]]
}
proc delay_buffer_above {pin} {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        if {[string match delaybuf_* [$driver getName]]} {
            return $driver
        }
        set net [[$driver findITerm [expr {[string match *ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]] getNet]
    }
    return ""
}
set port_pins [port_clock_pins]
set removed 0
while 1 {
    lassign [port_spread $port_pins] mean late pin early
    puts [format "port registers at SS: mean %.1f ps, latest +%.1f ps (%s), earliest -%.1f ps" \
              $mean $late [get_full_name $pin] $early]
    if {$late <= 35.0 || $early + 10.0 > $late} break
    set buffer [delay_buffer_above $pin]
    if {$buffer eq ""} break
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $buffer} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    puts "delay buffer taken out: [$buffer getName]"
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    incr removed
    estimate_parasitics -placement
}
puts "delay buffers taken out: $removed"

# slow clock leaves
# A clock leaf whose registers lie on both sides of a memory routes around
# it on M2 and M3: in run pipe-28 a split leaf of 4 registers beside the
# statistics memory, 28 um wide, came to 109.6 ps of clock-pin slew at SS
# on the global route and 94.0 ps at TT routed, against 60. The block is
# routed globally here (under a minute), and every leaf over 55 ps at SS on
# that route's parasitics is split in two before the repair below. Split
# in the global route stage itself, the repair that followed stopped with
# EST-0104 (inconsistent parasitics state).
set_global_routing_layer_adjustment M2-M6 0.25
global_route -congestion_iterations 50 -allow_congestion
estimate_parasitics -global_routing
set slow_leaves [slow_clock_leaves 55.0]
puts "clock leaves over 55 ps at SS on a global route: [llength $slow_leaves]"
foreach net $slow_leaves {
    split_clock_leaf $net 2
}

# timing repair
# Hold is repaired at both corners with a margin, since the fakeram inputs
# need about 50 ps of hold and extraction moves slack by a few ps.
detailed_placement
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 10 -max_buffer_percent 30
detailed_placement
optimize_mirroring
check_placement -verbose
foreach entry $macro_buffers {
    lassign $entry buffer strap
    set box [$buffer getBBox]
    puts [format "%s legalized %.2f um from its strap pair" [$buffer getName] \
              [expr {abs(([$box xMin] + [$box xMax]) / 2 - $strap) / double([$block getDbUnitsPerMicron])}]]
}

# clock tree at each corner
estimate_parasitics -placement
foreach corner {ss ff} {
    report_clock_skew -setup -scenes $corner -digits 1
    report_clock_skew -hold -scenes $corner -digits 1
    report_clock_latency -scenes $corner -digits 1
}

# spread of the port registers about their mean latency
# The late arrival is taken at SS and the early one at FF. Clock gates end
# paths from the ports too, and are left out.
foreach {corner property} {ss arrival_max_rise ff arrival_min_rise} {
    set arrivals {}
    foreach pin $port_pins {
        lappend arrivals [get_property $pin $property]
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set spread 0.0
    foreach arrival $arrivals {
        set spread [expr {max($spread, abs($arrival - $mean))}]
    }
    puts [format "port registers %s: %d, mean latency %.1f ps, largest offset %.1f ps" \
              $corner [llength $arrivals] $mean $spread]
}

report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {fanout cap slew input_pin} -digits 1 > $reports/5_cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
    -fields {fanout cap slew input_pin} -digits 1 > $reports/5_cts_hold.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $build/5_cts.odb
