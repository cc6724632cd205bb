source [file dirname [info script]]/kit.tcl
set_thread_count 4

read_db $::env(IN)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set via [$tech findVia VIA67]

# Every packet net runs straight down one M7 track from its port on the die's
# outer edge to its partition's M6 stub, and lands on the stub by one V6.
# The global router takes a long macro pin at the macro's edge only, so it
# would bring every packet net into the channels. These nets are therefore
# drawn here, held as special nets through routing and turned into ordinary
# wires after detailed routing.

# M7 straps, with the spacing that a wire beside a wide strap needs
set clearance [expr {round(0.1 * $dbu)}]
set straps {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m7} continue
      lappend straps [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
    }
  }
}
puts "M7 straps: [llength $straps]"

# free M7 tracks between two x values
set track_offset [expr {round(0.016 * $dbu)}]
set track_pitch [expr {round(0.064 * $dbu)}]
set half_width [expr {[$m7 getWidth] / 2}]
proc free_tracks {left right} {
  global track_offset track_pitch half_width straps
  set tracks {}
  set first [expr {$track_offset + $track_pitch * int(ceil(double($left - $track_offset) / $track_pitch))}]
  for {set x $first} {$x <= $right} {incr x $track_pitch} {
    set clear 1
    foreach strap $straps {
      if {$x + $half_width > [lindex $strap 0] && $x - $half_width < [lindex $strap 1]} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend tracks $x
    }
  }
  return $tracks
}

# one bus: stubs ordered from the die edge inward take tracks from the
# partition edge inward, so the ports keep the bus's bit order. The stubs are
# graded to their landings, so the tracks are counted over the longest.
set margin [expr {round(0.2 * $dbu)}]
set port_depth [expr {round(0.2 * $dbu)}]
set drawn 0
proc draw_bus {instance pattern side} {
  global block m6 m7 via die margin port_depth drawn
  set outline [$instance getBBox]
  set north [expr {[$instance getOrient] eq "R0"}]
  set stubs {}
  foreach iterm [$instance getITerms] {
    if {![string match $pattern [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "[$instance getName]/[[$iterm getMTerm] getName] is not connected"
    }
    set stub [$iterm getBBox]
    set y [expr {([$stub yMin] + [$stub yMax]) / 2}]
    set depth [expr {$north ? [$die yMax] - $y : $y}]
    lappend stubs [list $depth $y [$stub xMin] [$stub xMax] $net]
  }
  set stubs [lsort -integer -index 0 $stubs]
  set left [tcl::mathfunc::min {*}[lmap stub $stubs {lindex $stub 2}]]
  set right [tcl::mathfunc::max {*}[lmap stub $stubs {lindex $stub 3}]]
  set tracks [free_tracks [expr {$left + $margin}] [expr {$right - $margin}]]
  if {$side eq "east"} {
    set tracks [lreverse $tracks]
  }
  if {[llength $tracks] < [llength $stubs]} {
    error "[$instance getName] $pattern: [llength $stubs] stubs but [llength $tracks] free M7 tracks over them"
  }
  foreach stub $stubs x [lrange $tracks 0 [expr {[llength $stubs] - 1}]] {
    lassign $stub depth y stub_left stub_right net
    # the via's M6 enclosure must lie on the stub
    set enclosure [expr {round(0.027 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
    if {$x - $enclosure < $stub_left || $x + $enclosure > $stub_right} {
      error "track at $x misses the stub of [$net getName]"
    }
    set ports [$net getBTerms]
    if {[llength $ports] != 1} {
      error "[$net getName] has [llength $ports] ports"
    }
    set port [lindex $ports 0]

    # port on M7 at the die edge
    foreach pin [$port getBPins] {
      odb::dbBPin_destroy $pin
    }
    set pin [odb::dbBPin_create $port]
    set half [expr {[$m7 getWidth] / 2}]
    if {$north} {
      odb::dbBox_create $pin $m7 [expr {$x - $half}] [expr {[$die yMax] - $port_depth}] [expr {$x + $half}] [$die yMax]
      set top [$die yMax]
    } else {
      odb::dbBox_create $pin $m7 [expr {$x - $half}] [$die yMin] [expr {$x + $half}] [expr {[$die yMin] + $port_depth}]
      set top [$die yMin]
    }
    $pin setPlacementStatus FIRM

    # M7 from the port to the stub, and the landing
    # the wire stops half a via short of the die edge on the outer side and covers the
    # via's M7 enclosure on the inner side
    $net setSpecial
    set swire [odb::dbSWire_create $net ROUTED]
    set reach [expr {round(0.027 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
    if {$north} {
      odb::dbSBox_create $swire $m7 [expr {$x - $half}] [expr {$y - $reach}] [expr {$x + $half}] $top NONE
    } else {
      odb::dbSBox_create $swire $m7 [expr {$x - $half}] $top [expr {$x + $half}] [expr {$y + $reach}] NONE
    }
    odb::dbSBox_create $swire $via $x $y NONE
    incr drawn
  }
  puts [format "%s %s: %d nets, tracks from %.3f to %.3f um" [$instance getName] $pattern [llength $stubs] \
    [expr {double([lindex $tracks 0]) / [[ord::get_db_tech] getDbUnitsPerMicron]}] \
    [expr {double([lindex $tracks [expr {[llength $stubs] - 1}]]) / [[ord::get_db_tech] getDbUnitsPerMicron]}]]
}

foreach instance [lsort [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "telemetry_pipe" ? [$inst getName] : [continue]}
}]] {
  set instance [$block findInst $instance]
  draw_bus $instance in_* west
  draw_bus $instance out_* east
}
puts "packet nets drawn: $drawn"

write_db $::env(OUT)
