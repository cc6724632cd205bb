# The top is routed after the partition, so its router takes 12 of the 15
# cores.
set_thread_count 12
set kit $::env(FLOW_HOME)/platforms/asap7

read_db $::env(IN)

# slow corner for setup and hold, fast corner for hold, each with the
# partition's view of its own corner, so that the repair below mends hold
# at FF too
define_corners ss ff
foreach corner {ss ff} {
  set tag [string toupper $corner]
  foreach flavour {RVT LVT SLVT} {
    foreach lib [list AO_${flavour}_${tag}_nldm_211120.lib.gz INVBUF_${flavour}_${tag}_nldm_220122.lib.gz \
                   OA_${flavour}_${tag}_nldm_211120.lib.gz SIMPLE_${flavour}_${tag}_nldm_211120.lib.gz \
                   SEQ_${flavour}_${tag}_nldm_220123.lib] {
      read_liberty -corner $corner $kit/lib/NLDM/asap7sc7p5t_$lib
    }
  }
  set view [regsub {_SS\.lib$} $::env(PIPE_LIB) _${tag}.lib]
  if {![file exists $view]} {
    error "no $tag view of the partition: $view"
  }
  read_liberty -corner $corner $view
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $kit/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDFL* DFFASRHQN* DHL* DLL* ICG*}
set reports [file dirname $::env(REPORT)]

set block [ord::get_db_block]
set tech [ord::get_db_tech]

# detailed route
# The router's first pass over the top took about 20 minutes on 8 threads
# and left 21,213 markers (run quad-6), 18,000 of them in the spine channel
# between the partition rows, on M2, M3 and M4. Four passes on 4 threads
# took 39 minutes and left 3,777 markers (run quad-12). The stage makes six
# passes on 12 threads; the markers left are counted below and by sign-off.
detailed_route -verbose 1 -droute_end_iter 5 \
  -output_drc $reports/6_route_drc.rpt
set violations 0
if {[file exists $reports/6_route_drc.rpt]} {
  set handle [open $reports/6_route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
}

# packet nets as ordinary wires
# each special packet net holds one M7 wire and one V6 landing, rewritten as a
# routed path from the die edge down to the via
set m7 [$tech findLayer M7]
set converted 0
foreach net [$block getNets] {
  if {![$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set wire_box ""
  set via_box ""
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via_box $box
      } elseif {[$box getTechLayer] eq $m7} {
        set wire_box $box
      }
    }
  }
  if {$wire_box eq "" || $via_box eq ""} {
    error "[$net getName] is special but holds no packet wire"
  }
  lassign [$via_box getViaXY] x y
  set via [$via_box getTechVia]
  set half [expr {[$m7 getWidth] / 2}]
  if {[$wire_box yMax] > $y + [$m7 getWidth]} {
    set end [expr {[$wire_box yMax] - $half}]
  } else {
    set end [expr {[$wire_box yMin] + $half}]
  }
  # the boxes are gone once the special wires are destroyed, so nothing of
  # them is read after this point
  $net destroySWires
  $net clearSpecial
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  $encoder newPath $m7 ROUTED
  $encoder addPoint $x $end
  $encoder addPoint $x $y
  $encoder addTechVia $via
  $encoder end
  incr converted
}
puts "packet nets turned into routed wires: $converted"

check_antennas -report_file $reports/6_route_antenna.rpt
write_db $::env(OUT)

# extracted timing
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef [file rootname $::env(OUT)].spef
read_spef [file rootname $::env(OUT)].spef
set report [open $::env(REPORT) w]
puts $report [format "router violations %d, packet nets %d" $violations $converted]
puts $report [format "worst setup slack %.1f ps, tns %.1f ps, worst hold slack %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $report
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $reports/6_route_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/6_route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_route_electrical.rpt
