# Leaf buffers to the middle of their registers. The tree builder places a
# leaf buffer by its topology, and a gated branch whose registers are spread
# over the block leaves some leaf buffers 20 to 40 um from their registers,
# which sets the clock-pin slew. Each leaf buffer is moved to the median of
# its sinks and the next legalization finds it a site.
proc move_leaf_buffers {min_offset} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set moved 0
    set largest 0.0
    foreach inst [$block getInsts] {
        if {![string match clkbuf* [$inst getName]]} {
            continue
        }
        set output ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set output [$iterm getNet]
            }
        }
        if {$output eq "" || $output eq "NULL"} {
            continue
        }
        set xs {}
        set ys {}
        set leaf 1
        foreach iterm [$output getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set sink [$iterm getInst]
            if {[string match clkbuf* [$sink getName]] || [string match *ICG* [[$sink getMaster] getName]]} {
                set leaf 0
                break
            }
            lassign [$iterm getAvgXY] found x y
            lappend xs $x
            lappend ys $y
        }
        if {!$leaf || [llength $xs] == 0} {
            continue
        }
        set middle [expr {[llength $xs] / 2}]
        set x [lindex [lsort -integer $xs] $middle]
        set y [lindex [lsort -integer $ys] $middle]
        set box [$inst getBBox]
        set x [expr {$x - [$box getDX] / 2}]
        set y [expr {$y - [$box getDY] / 2}]
        lassign [$inst getLocation] old_x old_y
        set offset [expr {double(abs($x - $old_x) + abs($y - $old_y)) / $micron}]
        if {$offset < $min_offset} {
            continue
        }
        set largest [expr {max($largest, $offset)}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr moved
    }
    puts [format "leaf buffers moved to their registers: %d, largest move %.1f um" $moved $largest]
    return $moved
}

# Clock leaves whose registers see more than a slew limit, as the loaded
# parasitics give it at the slow corner.
proc slow_clock_leaves {limit} {
    set leaves {}
    foreach pin [get_pins -hierarchical */CLK] {
        set slew [get_property $pin slew_max]
        if {$slew eq "" || $slew <= $limit} continue
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {[lsearch -exact $leaves $net] < 0} {
            lappend leaves $net
        }
    }
    return $leaves
}

# A leaf split in two: a copy of its buffer, on the same parent net, takes
# the half of the registers farther from it (along the longer side of their
# box) and stands at their median. Returns the copy, or "" for a leaf of
# fewer than min_sinks registers or without a buffer.
proc split_clock_leaf {net {min_sinks 4}} {
    set block [ord::get_db_block]
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            lassign [$iterm getAvgXY] found x y
            lappend sinks [list $x $y $iterm]
        }
    }
    if {$driver eq "" || [llength $sinks] < $min_sinks || [$driver findITerm A] eq "NULL"} {
        return ""
    }
    set xs [lmap sink $sinks {lindex $sink 0}]
    set ys [lmap sink $sinks {lindex $sink 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sinks [lsort -integer -index $axis $sinks]
    lassign [$driver getLocation] driver_x driver_y
    set driver_at [expr {$axis == 0 ? $driver_x : $driver_y}]
    set half [expr {[llength $sinks] / 2}]
    set low [lrange $sinks 0 [expr {$half - 1}]]
    set high [lrange $sinks $half end]
    set low_middle [lindex $low [expr {[llength $low] / 2}] $axis]
    set high_middle [lindex $high [expr {[llength $high] / 2}] $axis]
    set far [expr {abs($low_middle - $driver_at) > abs($high_middle - $driver_at) ? $low : $high}]

    # a leaf can be split again, so each copy takes a name of its own
    set index 0
    while {[$block findInst [$driver getName]_split$index] ne "NULL"
           || [$block findNet [$net getName]_split$index] ne "NULL"} {
        incr index
    }
    set copy [odb::dbInst_create $block [$driver getMaster] [$driver getName]_split$index]
    set copy_net [odb::dbNet_create $block [$net getName]_split$index]
    $copy_net setSigType CLOCK
    if {[$net getNonDefaultRule] ne "NULL"} {
        $copy_net setNonDefaultRule [$net getNonDefaultRule]
    }
    [$copy findITerm A] connect [[$driver findITerm A] getNet]
    [$copy findITerm Y] connect $copy_net
    foreach sink $far {
        set iterm [lindex $sink 2]
        $iterm disconnect
        $iterm connect $copy_net
    }
    set far_xs [lsort -integer [lmap sink $far {lindex $sink 0}]]
    set far_ys [lsort -integer [lmap sink $far {lindex $sink 1}]]
    $copy setLocation [lindex $far_xs [expr {[llength $far_xs] / 2}]] [lindex $far_ys [expr {[llength $far_ys] / 2}]]
    $copy setPlacementStatus PLACED
    puts "[$net getName]: [llength $far] of [llength $sinks] registers onto [$copy getName]"
    return $copy
}

# Leaves of the tree builder (buffers named clkbuf*) whose registers spread
# over more than max_span um in x or y.
proc wide_clock_leaves {max_span} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set leaves {}
    foreach inst [$block getInsts] {
        if {![string match clkbuf* [$inst getName]]} continue
        set output [$inst findITerm Y]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        set xs {}
        set ys {}
        set leaf 1
        foreach iterm [[$output getNet] getITerms] {
            if {[$iterm isOutputSignal]} continue
            # the tree builder's dummy loads go with the registers
            if {[string match clkload* [[$iterm getInst] getName]]} continue
            set master [[$iterm getInst] getMaster]
            if {![string match *DF* [$master getName]]} {
                set leaf 0
                break
            }
            lassign [$iterm getAvgXY] found x y
            lappend xs $x
            lappend ys $y
        }
        if {!$leaf || [llength $xs] < 2} continue
        set span [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs],
                            [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
        if {$span > $max_span * $micron} {
            lappend leaves [$output getNet]
        }
    }
    return $leaves
}

# The x of the middle of each of the core's M5 supply strap pairs, in
# database units. The core's straps run the core's height; the macro
# grid's stop at its macros and are left out.
proc core_strap_pairs {} {
    set block [ord::get_db_block]
    set height [[$block getCoreArea] dy]
    foreach name {VDD VSS} {
        set xs($name) {}
        foreach swire [[$block findNet $name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "M5" || [$box getDY] < 0.9 * $height} continue
                lappend xs($name) [list [$box xMin] [$box xMax]]
            }
        }
    }
    set centres {}
    foreach power $xs(VDD) {
        set best ""
        foreach ground $xs(VSS) {
            set gap [expr {abs(([lindex $ground 0] + [lindex $ground 1]) - ([lindex $power 0] + [lindex $power 1])) / 2}]
            if {$best eq "" || $gap < [lindex $best 0]} {
                set best [list $gap $ground]
            }
        }
        set ground [lindex $best 1]
        lappend centres [expr {(min([lindex $power 0], [lindex $ground 0]) + max([lindex $power 1], [lindex $ground 1])) / 2}]
    }
    if {[llength $centres] == 0} {
        error "no core M5 strap found"
    }
    return $centres
}
