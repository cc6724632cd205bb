source flow/pipe/setup.tcl
source flow/pipe/grid.tcl

read_db $build/2_floorplan.odb
load_settings

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($micron)}]
set core_bottom [expr {[$core yMin] / double($micron)}]
set core_right [expr {[$core xMax] / double($micron)}]
set core_top [expr {[$core yMax] / double($micron)}]
set height [expr {[[$block getDieArea] yMax] / double($micron)}]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid
# The M6 straps are the supply pins that the top lands its M7 straps on.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
    -pitch $m5_strap_pitch -offset $m5_strap_offset -starts_with POWER

# pdngen takes the offset to the centre of the first strap of a pair
set band [lindex [band_centres $height] 0]
foreach start [m6_pairs] {
    lassign $start first low
    set centre [expr {$band + $low + $m6_strap_width / 2.0 - $core_bottom}]
    add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
        -pitch $band_period -offset [expr {$centre - $band_period * floor($centre / $band_period)}] \
        -starts_with [expr {$first eq "VDD" ? "POWER" : "GROUND"}]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# macro grid
# Each 1R1W macro draws about 8.9 mA through its M4 pins, so M5 straps eight
# times denser than the core's run over the macros down to those pins.
# The rows stop 1.08 um from a macro (the tap halo), so the last rail below
# or above it lies on that line. The core's M5 straps end one spacing short
# of the macro grid, so with a grid halo of 1.08 they stopped 0.07 um short
# of that rail: under the profile memory the VSS rail at y 68.04 um was fed
# from its ends only and dropped 1.50% (run pipe-9). A halo of 0.81 um above
# and below lets the straps cross it; no row lies within it.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeregfile_128x64 fakeram7_128x64} \
    -halo {1.08 0.81 1.08 0.81}
add_pdn_stripe -grid macros -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing -pitch 0.54 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# supply straps where the pins and bands expect them
proc strap_edges {block layer} {
    set micron [$block getDbUnitsPerMicron]
    set edges {}
    foreach net {VDD VSS} {
        foreach swire [[$block findNet $net] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
                    continue
                }
                if {[[$box getTechLayer] getDirection] eq "HORIZONTAL"} {
                    set low [$box yMin]
                    set high [$box yMax]
                } else {
                    set low [$box xMin]
                    set high [$box xMax]
                }
                lappend edges [list $net [format %.3f [expr {$low / double($micron)}]] \
                                   [format %.3f [expr {$high / double($micron)}]]]
            }
        }
    }
    return [lsort -unique $edges]
}

set m6_found [strap_edges $block M6]
foreach strap $m6_found {
    lassign $strap net low high
    foreach centre [band_centres $height] {
        if {$high > $centre - $band_height / 2.0 && $low < $centre + $band_height / 2.0} {
            error "$net strap from $low to $high um lies in the M6 band at $centre um"
        }
    }
}
foreach {layer expected} [list M6 [m6_straps $height $core_bottom $core_top] M5 [m5_straps $core_left $core_right]] {
    set found [strap_edges $block $layer]
    foreach strap $expected {
        lassign $strap net low high
        if {[list $net [format %.3f $low] [format %.3f $high]] ni $found} {
            error "no $net strap on $layer from $low to $high um"
        }
    }
}

# M6 straps across the whole core
# pdngen cuts a strap short where a pin runs too close beside it, which
# would leave holes in the grid and in the stub zones' blockages below.
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M6"
                && ([$box xMin] > [$core xMin] || [$box xMax] < [$core xMax])} {
                error [format "$net M6 strap at %.3f um runs only from %.3f to %.3f um" \
                           [expr {[$box yMin] / double($micron)}] [expr {[$box xMin] / double($micron)}] \
                           [expr {[$box xMax] / double($micron)}]]
            }
        }
    }
}

# stub zones
# No partition wire may use M6 beside a packet stub, so that the top's V6
# landings see only the stubs and the straps. Each edge is swept on its own:
# every M6 gap between that edge's stubs, the straps and the bands is
# blocked, one spacing clear of each, from the edge as far as the longer of
# its two neighbouring stubs reaches, plus one spacing. A stub shorter than
# a neighbour gets its own track blocked past its end as far as the
# neighbour. Beyond that M6 is the partition's, and the abstract obstructs
# it. The blockages follow the grid, since pdngen would leave out the macro
# grid's vias near them.
set m6 [[ord::get_db_tech] findLayer M6]
set clearance [expr {round(0.032 * $micron)}]
set right_edge [[$block getDieArea] xMax]
set top [[$block getDieArea] yMax]

# {low high reach} of what lies across an edge's zone: its stubs, reaching
# in from the edge, and the straps and bands, which reach nothing
proc zone_items {block layer pattern right_edge} {
    set items {}
    foreach bterm [$block getBTerms] {
        if {![string match $pattern [$bterm getName]]} {
            continue
        }
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                if {[$box getTechLayer] ne $layer} {
                    continue
                }
                set reach [expr {$pattern eq "in_*" ? [$box xMax] : $right_edge - [$box xMin]}]
                lappend items [list [$box yMin] [$box yMax] $reach]
            }
        }
    }
    foreach net {VDD VSS} {
        foreach swire [[$block findNet $net] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [$box getTechLayer] eq $layer} {
                    lappend items [list [$box yMin] [$box yMax] 0]
                }
            }
        }
    }
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] eq $layer && [$box xMin] == 0 && [$box xMax] == $right_edge} {
            lappend items [list [$box yMin] [$box yMax] 0]
        }
    }
    return [lsort -integer -index 0 $items]
}

# one blockage reaching in from an edge
proc block_from_edge {block layer pattern right_edge low high reach} {
    if {$pattern eq "in_*"} {
        odb::dbObstruction_create $block $layer 0 $low $reach $high
    } else {
        odb::dbObstruction_create $block $layer [expr {$right_edge - $reach}] $low $right_edge $high
    }
}

foreach pattern {in_* out_*} {
    set items [zone_items $block $m6 $pattern $right_edge]
    set blocked 0
    set longest 0
    set count [llength $items]
    for {set index 0} {$index < $count} {incr index} {
        lassign [lindex $items $index] low high reach
        set above_reach [expr {$index + 1 < $count ? [lindex $items [expr {$index + 1}] 2] : 0}]
        set below_reach [expr {$index > 0 ? [lindex $items [expr {$index - 1}] 2] : 0}]

        # the stub's own track past its end
        set neighbour [expr {max($above_reach, $below_reach)}]
        if {$reach > 0 && $neighbour > $reach} {
            if {$pattern eq "in_*"} {
                odb::dbObstruction_create $block $m6 [expr {$reach + $clearance}] $low [expr {$neighbour + $clearance}] $high
            } else {
                odb::dbObstruction_create $block $m6 [expr {$right_edge - $neighbour - $clearance}] $low \
                    [expr {$right_edge - $reach - $clearance}] $high
            }
            incr blocked
        }

        # the gap above it
        set next_low [expr {$index + 1 < $count ? [lindex $items [expr {$index + 1}] 0] : $top}]
        set gap_low [expr {$high + $clearance}]
        set gap_high [expr {$next_low - ($next_low < $top ? $clearance : 0)}]
        set gap_reach [expr {max($reach, $above_reach)}]
        if {$gap_high - $gap_low >= $clearance && $gap_reach > 0} {
            block_from_edge $block $m6 $pattern $right_edge $gap_low $gap_high [expr {$gap_reach + $clearance}]
            incr blocked
        }
        set longest [expr {max($longest, $reach)}]
    }

    # the gap below the first item
    lassign [lindex $items 0] first_low first_high first_reach
    if {$first_low - $clearance >= $clearance && $first_reach > 0} {
        block_from_edge $block $m6 $pattern $right_edge 0 [expr {$first_low - $clearance}] [expr {$first_reach + $clearance}]
        incr blocked
    }
    puts [format "M6 blockages beside the %s stubs: %d, the longest stub %.3f um" $pattern $blocked \
              [expr {double($longest) / $micron}]]
}

write_db $build/3_pdn.odb
