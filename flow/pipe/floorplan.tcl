source flow/pipe/setup.tcl
source flow/pipe/grid.tcl
source flow/scan.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeram7_128x64.lef
read_verilog $build/1_synth.v
link_design $design

# scan twins
# Flops are swapped before placement so that placement sees their real size
# and the placed timing includes them.
set swapped [swap_scan_flops scan_en]
puts "scan flops: $swapped"

load_settings

# outline
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization 0.48
set core_target [expr {($cell_area + $macro_area) / $utilization}]

# The height plus the 16 um spine is a multiple of 12 um, so that the M6
# bands of both rows and the spine fall on one lattice.
set row_height 0.27
set margin 1.08
set ideal_height [expr {sqrt($core_target / 1.5) + 2 * $margin}]
set height [expr {12 * round(($ideal_height + 16) / 12.0) - 16}]
set rows [expr {int(($height - 2 * $margin) / $row_height)}]
set core_top [expr {$margin + $rows * $row_height}]
set core_height [expr {$rows * $row_height}]
set width [expr {0.432 * ceil(($core_target / $core_height + 2 * $margin) / 0.432)}]
# The outline may not pass the specification's 13,700 um2. The report stage
# and the IPv4 length checks took the cells to 5,152.6 um2 at this stage
# (5,085.6 before), which at 48% asks for 149.904 um, so the width is held
# to the outline and the starting utilization comes out at 48.4%.
set width [expr {min($width, 0.432 * floor(13700.0 / $height / 0.432))}]
set core_right [expr {$width - $margin}]

initialize_floorplan -die_area [list 0 0 $width $height] \
    -core_area [list $margin $margin $core_right $core_top] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
puts [format "outline %.3f x %.3f um, core %.3f x %.3f um, cells %.1f um2, macros %.1f um2" \
          $width $height [expr {$core_right - $margin}] $core_height $cell_area $macro_area]

# macros
# One cluster at the outer edge, west of centre, flush with the core top so
# that no short row is left above it. Each pair turns its pin sides toward a
# channel of logic, u_stat_depth and u_profile for the average and marking
# loop, u_stat_bytes and u_stat_count for the counters. place_macro snaps the
# origin to 48 nm, so y is rounded down to stay inside the core.
set channel 16.2
set halo 1.08
set cluster {
    u_stat_depth MY 0
    u_profile R0 1.08
    u_stat_bytes MY 0
    u_stat_count R0 0
}
set macros {}
set cluster_width 0.0
foreach {name orient gap} $cluster {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "*$name.*" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one macro under $name, found [llength $found]"
    }
    set inst [lindex $found 0]
    lappend macros $inst $orient $gap
    set cluster_width [expr {$cluster_width + [[$inst getMaster] getWidth] / double($micron) + $gap}]
}
set cluster_width [expr {$cluster_width + 2 * $channel}]
set x [expr {0.054 * round((0.45 * $width - $cluster_width / 2) / 0.054)}]
set x [expr {max($x, 0.054 * ceil((2 * $margin + 14.0) / 0.054))}]
set index 0
foreach {inst orient gap} $macros {
    set master [$inst getMaster]
    set y [expr {0.048 * floor(($core_top - [$master getHeight] / double($micron)) / 0.048)}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus LOCKED
    set x [expr {$x + [$master getWidth] / double($micron) + $gap}]
    if {$index % 2 == 0} {
        set x [expr {$x + $channel}]
    }
    incr index
}

# rows and taps
# A tap every 25 um keeps every cell within the kit's 30 um. The rows left
# in the channels are 14 um wide, the shortest that still gets a tap.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo -halo_width_y $halo

# M6 bands
# A third of M6 is the top's, in bands that no partition metal may enter.
set m6 [[ord::get_db_tech] findLayer M6]
foreach centre [band_centres $height] {
    set low [expr {max(0.0, $centre - $band_height / 2.0)}]
    set high [expr {min($height, $centre + $band_height / 2.0)}]
    odb::dbObstruction_create $block $m6 0 [expr {round($low * $micron)}] \
        [expr {round($width * $micron)}] [expr {round($high * $micron)}]
}

# packet pins
# Packet pins are M6 stubs that run in from the west and east edges, so that
# the top can land M7 on them over the partition. Tracks in bands or beside
# the M6 straps are skipped, and each bus keeps its bit order from north to
# south. A stub 0.084 um from an M6 strap made pdngen cut the strap short
# where the stub runs (run pipe-22's floorplan), so stubs keep 0.1 um from
# the straps.
set stub_strap_clearance 0.1
set straps [m6_straps $height $margin $core_top]
set free_tracks {}
set top_track [expr {0.016 + 0.064 * floor(($height - 0.05 - 0.016) / 0.064)}]
for {set y $top_track} {$y > 0.05} {set y [expr {$y - 0.064}]} {
    set low [expr {$y - 0.016}]
    set high [expr {$y + 0.016}]
    set clear 1
    foreach centre [band_centres $height] {
        if {$high > $centre - $band_height / 2.0 - 0.032 && $low < $centre + $band_height / 2.0 + 0.032} {
            set clear 0
        }
    }
    foreach strap $straps {
        if {$high > [lindex $strap 1] - $stub_strap_clearance && $low < [lindex $strap 2] + $stub_strap_clearance} {
            set clear 0
        }
    }
    if {$clear} {
        lappend free_tracks $y
    }
}

# stub lengths
# The top lands each packet net from its own M7 track, the northmost stub of
# a bus on the track nearest the partition's edge. A stub runs only as far as
# its landing, so the stubs over the macro rows at the outer edge end west of
# the depth memory and east of the count memory, and M6 beyond them is left
# to the partition. The landings follow the top's M7 straps over the
# partition, which repeat once per partition pitch, and its vertical tracks
# (0.016 um plus a multiple of 0.064 um, since a partition stands on a
# 0.576 um grid): free_landings gives them in the partition's coordinates.
set landing_edge 0.2
set landing_reach 0.3
set strap_columns {}
set handle [open flow/pipe/landings.toml]
foreach {match x} [regexp -all -inline {\["M6", ([0-9.]+), [0-9.]+\]} [read $handle]] {
    lappend strap_columns $x
}
close $handle
set strap_columns [lsort -real -unique $strap_columns]
if {[llength $strap_columns] < 2} {
    error "no M7 strap columns in flow/pipe/landings.toml"
}
proc free_landings {columns width} {
    set half_strap [expr {0.544 / 2 + 0.1}]
    set landings {}
    for {set x 0.016} {$x < $width} {set x [expr {$x + 0.064}]} {
        set clear 1
        foreach column $columns {
            if {$x + 0.016 > $column - $half_strap && $x - 0.016 < $column + $half_strap} {
                set clear 0
                break
            }
        }
        if {$clear} {
            lappend landings $x
        }
    }
    return $landings
}
set landings [free_landings $strap_columns $width]
set west_landings [lmap x $landings {expr {$x >= $landing_edge ? $x : [continue]}}]
set east_landings [lreverse [lmap x $landings {expr {$x <= $width - $landing_edge ? $width - $x : [continue]}}]]

puts "free M6 tracks on each packet edge: [llength $free_tracks]"

proc bus_bits {block names} {
    set bits {}
    foreach name $names {
        if {[$block findBTerm $name] ne "NULL"} {
            lappend bits $name
            continue
        }
        for {set bit 0} {[$block findBTerm "$name\[$bit\]"] ne "NULL"} {incr bit} {
            lappend bits "$name\[$bit\]"
        }
        if {$bit == 0} {
            error "no port $name"
        }
    }
    return $bits
}

# A pin's length is its own: a list gives one length per pin in order, a
# single number serves every pin.
proc draw_pins {block layer pins spots side lengths} {
    set micron [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set width [$layer getWidth]
    set count [llength $pins]
    if {$count > [llength $spots]} {
        error "$count pins on the $side edge but only [llength $spots] free tracks"
    }
    for {set index 0} {$index < $count} {incr index} {
        set spot [lindex $spots [expr {$count == 1 ? 0 : round($index * ([llength $spots] - 1.0) / ($count - 1))}]]
        set centre [expr {round($spot * $micron)}]
        set length [lindex $lengths [expr {[llength $lengths] == 1 ? 0 : $index}]]
        set reach [expr {round($length * $micron)}]
        switch $side {
            west {set box [list 0 [expr {$centre - $width / 2}] $reach [expr {$centre + $width / 2}]]}
            east {set box [list [expr {[$die xMax] - $reach}] [expr {$centre - $width / 2}] [$die xMax] [expr {$centre + $width / 2}]]}
            south {set box [list [expr {$centre - $width / 2}] 0 [expr {$centre + $width / 2}] $reach]}
        }
        set pin [odb::dbBPin_create [$block findBTerm [lindex $pins $index]]]
        odb::dbBox_create $pin $layer {*}$box
        $pin setPlacementStatus FIRM
    }
}

# stub length of each pin of a bus, from its landing
proc stub_lengths {count landings reach side} {
    if {$count > [llength $landings]} {
        error "$count stubs on the $side edge but only [llength $landings] M7 landings"
    }
    set lengths {}
    for {set index 0} {$index < $count} {incr index} {
        lappend lengths [expr {0.054 * ceil(([lindex $landings $index] + $reach) / 0.054)}]
    }
    return $lengths
}

set packet_in [bus_bits $block {in_valid in_ready in_sop in_eop in_queue in_qdepth in_len in_port in_ts in_data}]
set packet_out [bus_bits $block {out_valid out_ready out_sop out_eop out_bytes out_data}]
set west_lengths [stub_lengths [llength $packet_in] $west_landings $landing_reach west]
set east_lengths [stub_lengths [llength $packet_out] $east_landings $landing_reach east]
draw_pins $block $m6 $packet_in $free_tracks west $west_lengths
draw_pins $block $m6 $packet_out $free_tracks east $east_lengths
puts [format "packet stubs: west %.3f to %.3f um, east %.3f to %.3f um" [lindex $west_lengths 0] \
          [lindex $west_lengths end] [lindex $east_lengths 0] [lindex $east_lengths end]]

# spine pins
# Report, configuration, time, reset, identity and scan pins are M5 pins on
# the south edge, between the M5 straps. clk takes the free track nearest
# the centre of the edge.
set m5 [[ord::get_db_tech] findLayer M5]
set m5_straps [m5_straps $margin $core_right]
set spine_tracks {}
for {set x [expr {0.012 + 0.048 * ceil((2 * $margin - 0.012) / 0.048)}]} {$x < $width - 2 * $margin} {set x [expr {$x + 0.048}]} {
    set clear 1
    foreach strap $m5_straps {
        if {$x + 0.012 > [lindex $strap 1] - $m5_strap_spacing && $x - 0.012 < [lindex $strap 2] + $m5_strap_spacing} {
            set clear 0
        }
    }
    if {$clear} {
        lappend spine_tracks $x
    }
}
set clock_spot [lindex $spine_tracks 0]
foreach x $spine_tracks {
    if {abs($x - $width / 2.0) < abs($clock_spot - $width / 2.0)} {
        set clock_spot $x
    }
}
set west_tracks {}
set east_tracks {}
foreach x $spine_tracks {
    if {$x < $clock_spot - 1.0} {
        lappend west_tracks $x
    } elseif {$x > $clock_spot + 1.0} {
        lappend east_tracks $x
    }
}
set spine_west [bus_bits $block {rpt_valid rpt_ready rpt_data cfg_req_valid cfg_req_op cfg_req_space
                                 cfg_req_addr cfg_req_wdata cfg_rsp_valid cfg_rsp_status cfg_rsp_rdata}]
set spine_east [bus_bits $block {time_valid time_ns rst_n pipe_id scan_en test_mode scan_in scan_out}]
draw_pins $block $m5 $spine_west $west_tracks south 0.6
draw_pins $block $m5 clk [list $clock_spot] south 0.6
draw_pins $block $m5 $spine_east $east_tracks south 0.6

# every port placed
foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] == 0} {
        error "port [$bterm getName] has no pin"
    }
}

report_design_area
write_db $build/2_floorplan.odb
