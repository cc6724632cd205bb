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

# stub zones
# No partition wire may use M6 beside a packet stub, so that the top's V6
# landings see only the stubs and the straps. Every M6 gap between stubs,
# straps and bands is blocked, one spacing clear of each, from the edge as
# far as the longer of its two neighbouring stubs reaches plus one spacing.
# Beyond that M6 is the partition's, and the abstract obstructs it. The
# blockages follow the grid, since pdngen would leave out the macro grid's
# vias near them.
set m6 [[ord::get_db_tech] findLayer M6]
set clearance [expr {round(0.032 * $micron)}]
set right_edge [[$block getDieArea] xMax]

# {low high west_reach east_start} for every stub, strap and band
set kept {}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[$box getTechLayer] ne $m6} {
                continue
            }
            set west_reach 0
            set east_start $right_edge
            if {[string match in_* [$bterm getName]]} {
                set west_reach [$box xMax]
            } elseif {[string match out_* [$bterm getName]]} {
                set east_start [$box xMin]
            }
            lappend kept [list [$box yMin] [$box yMax] $west_reach $east_start]
        }
    }
}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $m6} {
                lappend kept [list [$box yMin] [$box yMax] 0 $right_edge]
            }
        }
    }
}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m6} {
        lappend kept [list [$box yMin] [$box yMax] 0 $right_edge]
    }
}

set top [[$block getDieArea] yMax]
set low 0
set below [list 0 $right_edge]
set blocked 0
set longest_west 0
set longest_east $right_edge
foreach item [concat [lsort -integer -index 0 $kept] [list [list $top $top 0 $right_edge]]] {
    lassign $item next_low next_high west_reach east_start
    set gap_low [expr {$low + ($low > 0 ? $clearance : 0)}]
    set gap_high [expr {$next_low - ($next_low < $top ? $clearance : 0)}]
    if {$gap_high - $gap_low >= $clearance} {
        set west [expr {max([lindex $below 0], $west_reach)}]
        set east [expr {min([lindex $below 1], $east_start)}]
        if {$west > 0} {
            odb::dbObstruction_create $block $m6 0 $gap_low [expr {$west + $clearance}] $gap_high
            incr blocked
        }
        if {$east < $right_edge} {
            odb::dbObstruction_create $block $m6 [expr {$east - $clearance}] $gap_low $right_edge $gap_high
            incr blocked
        }
        set longest_west [expr {max($longest_west, $west)}]
        set longest_east [expr {min($longest_east, $east)}]
    }
    if {$next_high > $low} {
        set low $next_high
        set below [list $west_reach $east_start]
    }
}
puts [format "M6 gaps blocked beside the stubs: %d, reaching %.3f um from the west edge and %.3f um from the east" \
          $blocked [expr {double($longest_west) / $micron}] [expr {double($right_edge - $longest_east) / $micron}]]

write_db $build/3_pdn.odb
