source [file dirname [info script]]/kit.tcl
set_thread_count 4

read_db $::env(IN)
read_liberty $::env(PIPE_LIB)
read_sdc $::env(SDC)
source $kit/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDFL* DFFASRHQN* DHL* DLL* ICG*}

set block [ord::get_db_block]

set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# port bands
# The outer half of each margin holds the packet ports' buffers. It is
# blocked for global placement only, because the legalizer counts a fixed
# cell under a blockage as off its row.
set south_band [expr {[[[$block findInst u_pipe4] getBBox] yMin] / 2}]
set north_band [expr {[$die yMax] - ([$die yMax] - [[[$block findInst u_pipe0] getBBox] yMax]) / 2}]
set band_blockages {}
foreach {low high} [list [$die yMin] $south_band $north_band [$die yMax]] {
  lappend band_blockages [odb::dbBlockage_create $block [$die xMin] $low [$die xMax] $high]
}

# global placement
# At a density of 0.6 the west end of the 16 um spine, beside the
# configuration decoder and column 0, filled to 54% and overflowed in
# global route after the tree; the column to the west was filled to 11%.
# A lower density and the placer's routability mode spread that logic out
# (runs/quad_route.rst).
# Cells keep one site free on either side. In run quad-28 the router left
# 58 markers, and release 1.0 (quad-27) 15, all in the spine at x 104 to
# 128 um, where column 0's registers, the decoder and their repair and
# hold buffers filled 4 um bins to 65 to 96% beside the M5 supply straps'
# via stacks, which take M2 to M4 every 5.4 um.
set_placement_padding -global -left 1 -right 1
global_placement -density 0.45 -routability_driven -skip_io -pad_left 1 -pad_right 1

# export output cones beside their ports
# Each exp output's cone back to its registers goes to the port's height, a
# level every 4 um eastward from the edge, which leaves the router room to
# reach the lane registers. A register or gate shared by several
# outputs takes their mean height.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
proc place_output_cones {ports levels} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  array set heights {}
  array set depth {}
  foreach port $ports {
    set y [[[lindex [$port getBPins] 0] getBBox] yMin]
    set front [list [net_driver [$port getNet]]]
    for {set level 0} {$level < $levels && [llength $front]} {incr level} {
      set next {}
      foreach instance $front {
        if {$instance eq "" || [$instance isFixed]} continue
        lappend heights($instance) $y
        set depth($instance) [expr {[info exists depth($instance)] ? min($depth($instance), $level) : $level}]
        if {[[$instance getMaster] isSequential]} continue
        foreach input [$instance getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL" && ![[$input getNet] isSpecial]} {
            lappend next [net_driver [$input getNet]]
          }
        }
      }
      set front [lsort -unique $next]
    }
  }
  foreach instance [array names heights] {
    set sum 0
    foreach height $heights($instance) {
      set sum [expr {$sum + $height}]
    }
    set y [expr {round(double($sum) / [llength $heights($instance)])}]
    $instance setLocation [expr {round((0.4 + 4.0 * $depth($instance)) * $dbu)}] $y
  }
  return [array size heights]
}
set export_ports [lmap port [$block getBTerms] {
  expr {[string match exp_* [$port getName]] && [$port getIoType] eq "OUTPUT" ? $port : [continue]}
}]
puts "export output cones: [place_output_cones $export_ports 3] cells beside [llength $export_ports] ports"

foreach blockage $band_blockages {
  odb::dbBlockage_destroy $blockage
}

# scan chains
# the top's own flops form chains 32 to 34, two on clk and one on tod_clk,
# stitched by location. chains 0 to 31 run inside the partitions.
source flow/scan.tcl
set core_lengths [stitch_scan_chains 2 scan_in scan_out BUFx2_ASAP7_75t_R [scan_flops clk] 32]
set time_length [stitch_scan_chains 1 scan_in scan_out BUFx2_ASAP7_75t_R [scan_flops tod_clk] 34]
set stitched [expr [join [concat $core_lengths $time_length] +]]
if {$stitched != [llength [scan_flops]]} {
  error "[expr {[llength [scan_flops]] - $stitched}] scan flops on no chain"
}
puts "scan chain lengths: $core_lengths $time_length"

# spine registers at the partition pins they drive
# such a register goes to the mean x of its pins, inside the spine, with the
# inverter or buffer between it and the pins. the north and south pins of a column share
# x, so one register per column lies within the spine's height of both partitions.
set spine_low [[[$block findInst u_pipe4] getBBox] yMax]
set spine_high [[[$block findInst u_pipe0] getBBox] yMin]
array unset pin_x
foreach pipe [$block getInsts] {
  if {[[$pipe getMaster] getName] ne "telemetry_pipe"} continue
  foreach iterm [$pipe getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} continue
    set chain {}
    set instance [net_driver $net]
    while {$instance ne "" && [llength $chain] < 3} {
      lappend chain $instance
      if {[string match u_column* [$instance getName]]} break
      set inputs {}
      foreach input [$instance getITerms] {
        if {[$input isInputSignal]} {
          lappend inputs $input
        }
      }
      if {[llength $inputs] != 1} break
      set instance [net_driver [[lindex $inputs 0] getNet]]
    }
    if {$chain eq "" || ![string match u_column* [[lindex $chain end] getName]]} continue
    lassign [$iterm getAvgXY] found x y
    foreach member $chain {
      lappend pin_x($member) $x
    }
  }
}
set registers 0
foreach member [array names pin_x] {
  set master [$member getMaster]
  set sum 0
  foreach x $pin_x($member) {
    set sum [expr {$sum + $x}]
  }
  set x [expr {round($sum / [llength $pin_x($member)] - [$master getWidth] / 2.0)}]
  # y stays where global placement put the cell, held inside the spine. On
  # the spine's centre line, column 0's registers and their repair buffers
  # filled the middle 8 um of the spine to 80 to 97% over x 72 to 100 um
  # (run quad-7), which the router could not clear.
  set y [expr {min($spine_high - 2 * [$master getHeight], max($spine_low + [$master getHeight], [lindex [$member getLocation] 1]))}]
  $member setLocation $x $y
  if {[string match u_column* [$member getName]]} {
    incr registers
  }
}
puts "spine registers at partition pins: $registers"

# port buffers and electrical repair
# the packet ports have their buffers from the bus stage and their nets stay as
# drawn. the ports on the west edge get buffers in the column.
# the case analysis on scan_en and test_mode is lifted meanwhile, because buffer_ports
# and repair_design pass over constant nets and would leave both unbuffered.
estimate_parasitics -placement
set_dont_touch [get_nets {tm*_* mac*_*}]
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports

# scan enable to the partitions
# On one net with the top's own scan flops and clock gates, repair_design
# strung the scan-enable net into a chain of 43 buffers along those loads,
# 4.65 ns from the port to the far partition's pin at SS; with the
# partition's own 1.8 ns and the port's 4,000 ps, scan_en then reached a
# partition's clock gate 766.9 ps after the 10 ns shift period allows (flat
# timing, runs quad-34 and pipe-28). The partitions' pins get a net of their
# own from the port buffer, which the repair below buffers as an 8-pin tree
# along the spine. The constraints document gives the top 2,000 ps from the
# port to the partitions' pins.
set se_port_buffer [[lindex [[[$block findBTerm scan_en] getNet] getITerms] 0] getInst]
set se_net ""
foreach iterm [$se_port_buffer getITerms] {
  if {[$iterm isOutputSignal]} {
    set se_net [$iterm getNet]
  }
}
if {$se_net eq "" || $se_net eq "NULL"} {
  error "no port buffer on scan_en"
}
set se_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_R]
set se_buffer [odb::dbInst_create $block $se_master scan_en_partitions_buffer]
set se_partition_net [odb::dbNet_create $block scan_en_partitions]
[$se_buffer findITerm A] connect $se_net
[$se_buffer findITerm Y] connect $se_partition_net
set moved 0
foreach iterm [$se_net getITerms] {
  if {[string match u_pipe* [[$iterm getInst] getName]]} {
    $iterm disconnect
    $iterm connect $se_partition_net
    incr moved
  }
}
if {$moved != 8} {
  error "scan_en reaches $moved partitions, not 8"
}
$se_buffer setLocation {*}[$se_port_buffer getLocation]
$se_buffer setPlacementStatus PLACED
puts "scan_en: the 8 partitions' pins on a net of their own from [$se_port_buffer getName]"
puts "export port buffers beside their ports: [place_output_cones $export_ports 1]"
repair_design -max_wire_length 150 -slew_margin 15 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]

# setup repair
repair_timing -setup -repair_tns 100
unset_dont_touch [get_nets {tm*_* mac*_*}]

detailed_placement
# the check counts the padding of fixed cells too (taps and port buffers
# stand side by side), so it runs without it
set_placement_padding -global -left 0 -right 0
check_placement
set_placement_padding -global -left 1 -right 1

# timing at SS, ideal clocks
estimate_parasitics -placement
set report [open $::env(REPORT) w]
puts $report [format "worst setup slack %.1f ps, tns %.1f ps, %d failing endpoints" \
  [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::total_negative_slack_cmd max]}] \
  [sta::endpoint_violation_count max]]
puts $report [format "worst hold slack %.1f ps, %d failing endpoints" [expr {1e12 * [sta::worst_slack_cmd min]}] \
  [sta::endpoint_violation_count min]]
set cells 0
set slvt 0
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
puts $report [format "cells %d, slvt %.1f%%" $cells [expr {100.0 * $slvt / $cells}]]
close $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > [file rootname $::env(REPORT)]_paths.rpt
report_checks -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0 -format end \
  > [file rootname $::env(REPORT)]_endpoints.rpt
report_check_types -max_slew -max_capacitance -violators > [file rootname $::env(REPORT)]_electrical.rpt

write_db $::env(OUT)
