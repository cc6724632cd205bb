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
