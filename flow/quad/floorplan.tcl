source [file dirname [info script]]/kit.tcl
set_thread_count 4

read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $kit/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $::env(PIPE_LEF)
read_liberty $::env(PIPE_LIB)
read_verilog $::env(NETLIST)
link_design telemetry_quad

# scan twins
# the top's own flops become scan flops before placement, so that placement
# sees their real size
source flow/scan.tcl
puts "scan flops: [swap_scan_flops scan_en]"

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# outline from the partition
# partitions stand on a 0.576 um grid in x, the common multiple of the M3, M5 and M7
# pitches, so that every copy sees the top's vertical tracks alike
set pipe [[ord::get_db] findMaster telemetry_pipe]
set pipe_width [expr {double([$pipe getWidth]) / $dbu}]
set pipe_height [expr {double([$pipe getHeight]) / $dbu}]
set grid 0.576
set band_period 12.0

set column [expr {round(40.0 / $grid) * $grid}]
set channel [expr {floor(($pipe_width + 12.0) / $grid) * $grid - $pipe_width}]
set pipe_pitch [expr {$pipe_width + $channel}]
set die_width [expr {$column + 4 * $pipe_pitch}]

# The spine is the lowest height of at least 28 um that keeps the partition
# plus spine on the band lattice. At 16 um the spine beside column 0 held
# 2,586 of the router's 2,587 violations in run quad-15.
set spine [expr {$band_period * ceil(($pipe_height + 28.0) / $band_period) - $pipe_height}]
set rows_height [expr {2 * $pipe_height + $spine}]
set die_height [expr {$band_period * ceil(($rows_height + 12.0) / $band_period)}]
set margin [expr {($die_height - $rows_height) / 2}]
set port_band [expr {$margin / 2}]
set spine_low [expr {$margin + $pipe_height}]
set spine_high [expr {$spine_low + $spine}]

initialize_floorplan -die_area "0 0 $die_width $die_height" \
  -core_area "0 0 $die_width $die_height" -site asap7sc7p5t
source $kit/openRoad/make_tracks.tcl

# partitions, north row R0 and south row MX with the spine side inward
for {set n 0} {$n < 8} {incr n} {
  set x [expr {$column + ($n % 4) * $pipe_pitch}]
  if {$n < 4} {
    place_inst -name u_pipe$n -location "$x $spine_high" -orientation R0 -status FIRM
  } else {
    place_inst -name u_pipe$n -location "$x $margin" -orientation MX -status FIRM
  }
}

# rows in the spine, the column and the port bands
# the east part of the column is kept free as the channel west of u_pipe0 and u_pipe4.
# rows on the die's edges go, since their outer rails would lie half outside, and so do
# the spine rows that touch a partition, whose rails pdngen cannot reach beside it.
# The port buffers stand in full-width rows in the outer half of each margin, since
# the inner half is the M6 band at the die's edge.
set column_rows [expr {$column - $channel / 2}]
foreach row [$block getRows] {
  set box [$row getBBox]
  set low [expr {double([$box yMin]) / $dbu}]
  set high [expr {double([$box yMax]) / $dbu}]
  set row_height [expr {$high - $low}]
  if {$low == 0 || $high >= $die_height} {
    odb::dbRow_destroy $row
    continue
  }
  if {$low >= $spine_low && $high <= $spine_high} {
    if {$low < $spine_low + $row_height || $high > $spine_high - $row_height} {
      odb::dbRow_destroy $row
    }
    continue
  }
  if {$high <= $port_band || $low >= $die_height - $port_band} {
    continue
  }
  set site [$row getSite]
  set sites [expr {int($column_rows * $dbu / [$site getWidth])}]
  odb::dbRow_create $block [$row getName]_column $site [$box xMin] [$box yMin] \
    [$row getOrient] HORIZONTAL $sites [$site getWidth]
  odb::dbRow_destroy $row
}

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# M6 bands, centred on the partitions' centre lines and kept clear of all top metal
set m6 [$tech findLayer M6]
set centre [expr {$margin + $pipe_height / 2}]
set first [expr {$centre - $band_period * floor($centre / $band_period)}]
for {set y $first} {$y - 2.0 < $die_height} {set y [expr {$y + $band_period}]} {
  set low [expr {max(0, round(($y - 2.0) * $dbu))}]
  set high [expr {min(round($die_height * $dbu), round(($y + 2.0) * $dbu))}]
  odb::dbObstruction_create $block $m6 0 $low [expr {round($die_width * $dbu)}] $high
}

# packet pins on the outer edges
# a bus starts at the middle of the channel that its partition pins face and runs over
# the partition, one pin every 0.048 um on M5 and M3 in turn. the deepest partition pin
# takes the top pin in the channel and the shallowest the one farthest over the stubs,
# so that the bus runs down the channel and over the stubs without crossing itself.
proc place_bus {instance pattern side anchor direction die_height} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set edge_pins {}
  foreach iterm [$instance getITerms] {
    if {![string match $pattern [[$iterm getMTerm] getName]]} continue
    set port [lindex [[$iterm getNet] getBTerms] 0]
    set box [$iterm getBBox]
    if {$side eq "north"} {
      set depth [expr {$die_height - double([$box yMax]) / $dbu}]
    } else {
      set depth [expr {double([$box yMin]) / $dbu}]
    }
    lappend edge_pins [list $depth [$port getName]]
  }
  set y [expr {$side eq "north" ? $die_height : 0.0}]
  set i 0
  foreach entry [lsort -real -decreasing -index 0 $edge_pins] {
    set layer [expr {$i % 2 ? "M3" : "M5"}]
    set x [expr {$anchor + $direction * 0.048 * $i}]
    place_pin -pin_name [lindex $entry 1] -layer $layer -location "$x $y" \
      -pin_size "[expr {$layer eq "M5" ? 0.024 : 0.018}] 0.2" -force_to_die_boundary
    incr i
  }
}

for {set n 0} {$n < 8} {incr n} {
  set instance [$block findInst u_pipe$n]
  set box [$instance getBBox]
  set west [expr {double([$box xMin]) / $dbu - $channel / 2}]
  set east [expr {double([$box xMax]) / $dbu + $channel / 2}]
  set side [expr {$n < 4 ? "north" : "south"}]
  place_bus $instance in_* $side $west 1 $die_height
  place_bus $instance out_* $side $east -1 $die_height
}

# configuration, export, time, clock, reset and test on the west edge
set spine_centre [expr {($spine_low + $spine_high) / 2}]
place_pin -pin_name clk -layer M4 -location "0 $spine_centre" -pin_size "0.2 0.024" -force_to_die_boundary
place_pin -pin_name rst_n -layer M4 -location "0 [expr {$spine_centre - 0.96}]" \
  -pin_size "0.2 0.024" -force_to_die_boundary
set_io_pin_constraint -pin_names [get_ports {cfg_* scan_en test_mode}] \
  -region left:[expr {$spine_high + 4}]-[expr {$spine_high + 20}]
set_io_pin_constraint -pin_names [get_ports {tod_* scan_in* scan_out*}] \
  -region left:[expr {$spine_low - 16}]-[expr {$spine_low}]

# the export stream in bit order from the south, every third M4 track, so
# that each read-slot copy of the packer serves 32 neighbouring ports. On
# every second track the nets into the output cones overflowed the global
# route beside the edge (run quad-22).
set exp_ports {}
for {set bit 0} {$bit < 512} {incr bit} {
  lappend exp_ports "exp_data\[$bit\]"
}
lappend exp_ports exp_valid exp_sop exp_eop {exp_count[0]} {exp_count[1]} {exp_count[2]} exp_ready
set y [expr {0.012 + 0.048 * ceil(($port_band + 0.2) / 0.048)}]
foreach name $exp_ports {
  place_pin -pin_name $name -layer M4 -location "0 $y" -pin_size "0.2 0.024" -force_to_die_boundary
  set y [expr {$y + 0.144}]
}
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# outline record
set report [open $::env(REPORT) w]
puts $report [format "die %.3f x %.3f um" $die_width $die_height]
puts $report [format "partition %.3f x %.3f um" $pipe_width $pipe_height]
puts $report [format "column %.3f um, channel %.3f um, partition pitch %.3f um" $column $channel $pipe_pitch]
puts $report [format "spine %.3f um (%.3f to %.3f), outer margin %.3f um" $spine $spine_low $spine_high $margin]
foreach instance [$block getInsts] {
  if {[[$instance getMaster] getName] ne "telemetry_pipe"} continue
  set box [$instance getBBox]
  puts $report [format "%s %s %.3f %.3f %.3f %.3f" [$instance getName] [$instance getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
close $report

write_db $::env(OUT)
