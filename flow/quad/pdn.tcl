set_thread_count 4
read_db $::env(IN)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# partitions and rows
set north {}
set south {}
foreach instance [$block getInsts] {
  if {[[$instance getMaster] getName] ne "telemetry_pipe"} continue
  set box [$instance getBBox]
  if {[$instance getOrient] eq "MX"} {
    lappend south [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  } else {
    lappend north [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  }
}
set north [lsort -integer -index 0 $north]
set south [lsort -integer -index 0 $south]
set column_edge [$die xMax]
foreach row [$block getRows] {
  if {[[$row getBBox] xMax] < [$die xMax]} {
    set column_edge [expr {min($column_edge, [[$row getBBox] xMax])}]
  }
}

# M5 and M6 keep-out
# the lower straps stay in the spine and the column, since the channels and the outer
# margins carry the packet buses. M5 and M6 are blocked there while pdngen runs.
set keep_out {}
foreach row [list $south $north] {
  set low [lindex $row 0 2]
  set high [lindex $row 0 3]
  set gaps [list $column_edge]
  foreach partition $row {
    lappend gaps [lindex $partition 0] [lindex $partition 1]
  }
  lappend gaps [$die xMax]
  foreach {left right} $gaps {
    if {$right <= $left} continue
    foreach layer {M5 M6} {
      lappend keep_out [odb::dbObstruction_create $block [$tech findLayer $layer] $left $low $right $high]
    }
  }
}
foreach {low high} [list 0 [lindex $south 0 2] [lindex $north 0 3] [$die yMax]] {
  foreach layer {M5 M6} {
    lappend keep_out [odb::dbObstruction_create $block [$tech findLayer $layer] $column_edge $low [$die xMax] $high]
  }
}

# M6 pairs 2 and 6 um into each 8 um gap between the bands
set centre_line [expr {([lindex $south 0 2] + [lindex $south 0 3]) / 2.0 / $dbu}]
set m6_offset [expr {fmod($centre_line + 4.0, 12.0)}]

# M7 pairs repeat exactly once per partition pitch, one pair astride each partition's
# vertical centre line, so every partition gets its V6 landings and its packet-net
# tracks at the same places. The pitch must divide the partition pitch in whole
# database units: 17 pairs at 9.419 um fell 5 nm short of 160.128 um, and the
# landings of u_pipe1 to u_pipe3 moved by 5 to 15 nm, enough to put a packet net
# beyond its stub (review of the graded stubs).
set pipe_pitch_dbu [expr {[lindex $north 1 0] - [lindex $north 0 0]}]
set pipe_pitch [expr {double($pipe_pitch_dbu) / $dbu}]
set pipe_centre [expr {([lindex $north 0 0] + [lindex $north 0 1]) / 2.0 / $dbu}]
set pairs [expr {int(ceil($pipe_pitch / 10.0))}]
while {$pipe_pitch_dbu % $pairs != 0} {
  incr pairs
}
set m7_pitch [expr {double($pipe_pitch_dbu / $pairs) / $dbu}]
puts [format "M7 pairs: %d per partition pitch of %.3f um, pitch %.3f um" $pairs $pipe_pitch $m7_pitch]
set m7_offset [expr {fmod($pipe_centre - 0.6, $m7_pitch)}]

# grid up to M8
# pdngen runs with -dont_add_pins throughout, as the supply enters at the bumps only
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name quad
add_pdn_stripe -grid quad -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid quad -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The first M5 pair stands 2.7 um in from the west edge. At 0.3 um its
# VSS strap's V4 pads on M4 lay 0.04 um east of the export ports' M4 pins,
# every 0.27 um, and the router left 75 shorts between them and
# exp_data nets (run quad-25); at 2.7 um the router has room to take each
# pin to a free track before the strap.
add_pdn_stripe -grid quad -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid quad -layer M6 -width 0.288 -spacing 3.712 -pitch 12.0 -offset $m6_offset
# M7 runs to the die's edges, over the port rows in the margins, which reach
# the grid only through it (without, pdngen ended each strap at the last M8
# strap of its net, and 8,979 of the 8,992 port buffers hung on rails fed from
# the column's M5 straps alone)
add_pdn_stripe -grid quad -layer M7 -width 0.544 -spacing 0.656 -pitch $m7_pitch -offset $m7_offset \
  -extend_to_boundary
add_pdn_stripe -grid quad -layer M8 -width 1.6 -spacing 1.2 -pitch 5.6 -offset 0.8
add_pdn_connect -grid quad -layers {M1 M2}
add_pdn_connect -grid quad -layers {M2 M5}
add_pdn_connect -grid quad -layers {M5 M6}
add_pdn_connect -grid quad -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid quad -layers {M7 M8} -cut_pitch 0.078

define_pdn_grid -name pipes -macro -cells telemetry_pipe -grid_over_boundary
add_pdn_connect -grid pipes -layers {M6 M7} -cut_pitch 0.078
pdngen -dont_add_pins

foreach obstruction $keep_out {
  odb::dbObstruction_destroy $obstruction
}

# port rows
# The rails of the port-buffer rows in the outer half of each margin reach the
# M7 straps by stacked vias, since M5 and M6 stay out of the margins. An M4
# blockage everywhere else keeps these stacks to the port rows.
set south_band [expr {[lindex $south 0 2] / 2}]
set north_band [expr {[$die yMax] - ([$die yMax] - [lindex $north 0 3]) / 2}]
set m4 [$tech findLayer M4]
set port_keep_out [list \
  [odb::dbObstruction_create $block $m4 0 0 $column_edge [$die yMax]] \
  [odb::dbObstruction_create $block $m4 $column_edge $south_band [$die xMax] $north_band]]
pdngen -reset
define_pdn_grid -name port_rows -existing
add_pdn_connect -grid port_rows -layers {M2 M7} -cut_pitch 0.078
pdngen -dont_add_pins
foreach obstruction $port_keep_out {
  odb::dbObstruction_destroy $obstruction
}

# every rail of the port rows reaches M7 along the whole width
set stacks [dict create]
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
      if {$via eq "NULL" || ![regexp -nocase {via_?6_?7} [$via getName]]} continue
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$y > $south_band && $y < $north_band} continue
      dict incr stacks $net,[expr {round($y / 270.0)}]
    }
  }
}
set rail_count 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] > $south_band && [$box yMin] < $north_band} continue
  if {[$box xMax] <= $column_edge} continue
  foreach y [list [$box yMin] [$box yMax]] {
    set found 0
    foreach net {VDD VSS} {
      if {[dict exists $stacks $net,[expr {round($y / 270.0)}]]} {
        set found [expr {max($found, [dict get $stacks $net,[expr {round($y / 270.0)}]])}]
      }
    }
    if {$found < 2 * $pairs} {
      error [format "the port-row rail at y %.3f um reaches M7 at %d places only" [expr {double($y) / $dbu}] $found]
    }
    incr rail_count
  }
}
puts "port-row rails reaching M7 along the width: $rail_count"

# bump map
set m9 [$tech findLayer M9]
set landings {}
set first_bump $die_width
set stream [open $::env(BUMPS)]
foreach line [split [read $stream] "\n"] {
  if {$line eq "" || [string match "#*" $line] || [string match "name,*" $line]} continue
  lassign [split $line ","] name supply x y
  set first_bump [expr {min($first_bump, $x)}]
  set step [expr {(20.0 - 1.8) / 6}]
  set strips {}
  for {set k 0} {$k < 7} {incr k} {
    set left [expr {round(($x - 10.0 + $step * $k) * $dbu)}]
    lappend strips [list $left [expr {round(($y - 10.0) * $dbu)}] \
      [expr {$left + round(1.8 * $dbu)}] [expr {round(($y + 10.0) * $dbu)}]]
  }
  lappend landings [list $supply $strips]
}
close $stream

# M9 straps, four pairs in the 25 um between landing columns, 1.9 um clear of them
# on either side. they are drawn here because pdngen cuts its own straps wherever they
# pass near a landing.
# A strap is drawn only where the M8 straps of its own net run under its
# whole width: the VDD strap at x 678.2 um, past the east end of the VDD M8
# straps (675.4 um; VSS reaches 680.2 um), had no via and was cut off from
# the grid (sign-off grid check, runs quad-25 and quad-27).
set m8_extent [dict create]
foreach net_name {VDD VSS} {
  set left [$die xMax]
  set right [$die xMin]
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} continue
      set left [expr {min($left, [$box xMin])}]
      set right [expr {max($right, [$box xMax])}]
    }
  }
  if {$right <= $left} {
    error "no $net_name strap found on M8 under the M9 straps"
  }
  dict set m8_extent $net_name [list $left $right]
}
for {set column [expr {$first_bump - 45.0}]} {$column < $die_width} {set column [expr {$column + 45.0}]} {
  for {set k 0} {$k < 8} {incr k} {
    set left [expr {$column + 11.9 + 2.8 * $k}]
    if {$left < 0 || $left + 1.6 > $die_width} continue
    set net_name [expr {$k % 2 ? "VSS" : "VDD"}]
    set net [$block findNet $net_name]
    lassign [dict get $m8_extent $net_name] m8_left m8_right
    if {round($left * $dbu) < $m8_left || round(($left + 1.6) * $dbu) > $m8_right} continue
    odb::dbSBox_create [lindex [$net getSWires] 0] $m9 [expr {round($left * $dbu)}] 0 \
      [expr {round(($left + 1.6) * $dbu)}] [$die yMax] STRIPE
  }
}

# bump landings, which are also the block's supply pins
foreach landing $landings {
  lassign $landing supply strips
  set net [$block findNet $supply]
  set wire [lindex [$net getSWires] 0]
  set port [$block findBTerm $supply]
  if {$port eq "NULL"} {
    set port [odb::dbBTerm_create $net $supply]
    $port setIoType INOUT
    $port setSigType [$net getSigType]
    $port setSpecial
  }
  set pin [odb::dbBPin_create $port]
  foreach box $strips {
    odb::dbSBox_create $wire $m9 {*}$box STRIPE
    odb::dbBox_create $pin $m9 {*}$box
  }
  $pin setPlacementStatus FIRM
}

# M8 to M9
pdngen -reset
define_pdn_grid -name landings -existing
add_pdn_connect -grid landings -layers {M8 M9} -cut_pitch 0.114
pdngen -dont_add_pins

write_db $::env(OUT)
