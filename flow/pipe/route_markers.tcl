# Marker step of the partition's route stage, sourced by route.tcl with the
# routed database loaded and the router's report in $reports/6_route_drc.rpt.
#
# The router's late passes rip up and route again the same few nets in the
# same tiles (run pipe-31: 6 markers from pass 35 to pass 52). The cells at
# each marker, and the cells named by it, move by a few sites away from it,
# their nets and the marker's nets lose their wires, and the router routes
# them again with the rest of the partition as it is. This repeats up to
# three rounds; markers left after that stay in the report and fail the
# sign-off's routing check.

source flow/pipe/route_again.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width [[lindex [[lindex [$block getRows] 0] getSite] 0] getWidth]

# one entry per marker: type, layer, box in database units, nets, instances
proc read_markers {file} {
    set markers {}
    set handle [open $file]
    set text [read $handle]
    close $handle
    set type ""
    set nets {}
    set insts {}
    foreach line [split $text "\n"] {
        if {[regexp {^\s*violation type:\s*(.*\S)\s*$} $line -> type]} {
            set nets {}
            set insts {}
        } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
            foreach source [regexp -all -inline {\S+} $sources] {
                if {[regexp {^net:(.+)$} $source -> name]} {
                    lappend nets $name
                } elseif {[regexp {^inst:(.+)$} $source -> name]} {
                    lappend insts $name
                }
            }
        } elseif {[regexp {^\s*bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)} \
                       $line -> x1 y1 x2 y2 layer]} {
            if {$type eq ""} {
                error "marker report $file: a box without a violation type"
            }
            set box [list [expr {round($x1 * $::dbu)}] [expr {round($y1 * $::dbu)}] \
                         [expr {round($x2 * $::dbu)}] [expr {round($y2 * $::dbu)}]]
            lappend markers [list $type $layer $box $nets $insts]
            set type ""
        } elseif {[string trim $line] ne "" && ![regexp {^\s*(congestion information|comment)} $line]} {
            error "marker report $file: line not understood: $line"
        }
    }
    return $markers
}

# standard cells that may move: placed (not fixed or locked), no macro, no
# tap, no port cell of the packet bus (whose nets keep their wires, see
# eco_route.tcl on DRT-1231)
proc movable {inst} {
    if {[$inst getPlacementStatus] ne "PLACED"} {
        return 0
    }
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach bterm [$net getBTerms] {
            if {[string match {in_*} [$bterm getName]] || [string match {out_*} [$bterm getName]]} {
                return 0
            }
        }
    }
    return 1
}

proc marker_round {round markers} {
    set block $::block
    set halo [expr {$::dbu / 2}]
    set moved {}
    set nets {}
    foreach marker $markers {
        lassign $marker type layer box marker_nets marker_insts
        lassign $box x1 y1 x2 y2
        set cx [expr {($x1 + $x2) / 2}]
        set lx [expr {$x1 - $halo}]
        set ly [expr {$y1 - $halo}]
        set hx [expr {$x2 + $halo}]
        set hy [expr {$y2 + $halo}]
        set candidates {}
        foreach inst [$block getInsts] {
            set bbox [$inst getBBox]
            if {[$bbox xMax] < $lx || [$bbox xMin] > $hx || [$bbox yMax] < $ly || [$bbox yMin] > $hy} continue
            lappend candidates $inst
        }
        foreach name $marker_insts {
            set inst [$block findInst $name]
            if {$inst ne "NULL"} {
                lappend candidates $inst
            }
        }
        set count 0
        foreach inst [lsort -unique $candidates] {
            if {![movable $inst] || [lsearch -exact $moved $inst] >= 0} continue
            # away from the marker by four sites, then legalised below
            lassign [$inst getLocation] x y
            set ix [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2}]
            set step [expr {($ix < $cx ? -4 : 4) * $::site_width}]
            $inst setLocation [expr {$x + $step}] $y
            lappend moved $inst
            incr count
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                    lappend nets $net
                }
            }
        }
        foreach name $marker_nets {
            set net [$block findNet $name]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend nets $net
            }
        }
        puts [format "marker round %d: %s on %s at (%.3f, %.3f): %d cells move, nets %s" $round $type $layer \
                  [expr {double($x1) / $::dbu}] [expr {double($y1) / $::dbu}] $count [join $marker_nets {, }]]
    }

    # the moved cells are legalised with every other cell held
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $moved $inst] < 0} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set report [check_placement -verbose]

    # packet nets keep their wires (eco_route.tcl, DRT-1231)
    set taken 0
    foreach net [lsort -unique $nets] {
        set port_net 0
        foreach bterm [$net getBTerms] {
            if {[string match {in_*} [$bterm getName]] || [string match {out_*} [$bterm getName]]} {
                set port_net 1
            }
        }
        if {$port_net} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr taken
        }
    }
    puts "marker round $round: [llength $moved] cells moved, $taken nets routed again"
    return [llength $moved]
}

set marker_file $reports/6_route_drc.rpt
file copy -force $marker_file $reports/6_route_drc_router.rpt
for {set round 1} {$round <= 3} {incr round} {
    set markers [read_markers $marker_file]
    if {[llength $markers] == 0} break
    global_route -start_incremental
    marker_round $round $markers
    global_route -end_incremental
    file delete -force $marker_file
    route_again $marker_file -droute_end_iter 20 -no_pin_access
    if {![file exists $marker_file]} {
        error "marker round $round: the router wrote no report"
    }
    puts "marker round $round: [llength [read_markers $marker_file]] markers left"
}
