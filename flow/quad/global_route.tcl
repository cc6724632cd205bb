set_thread_count 4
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
# The port budgets count from the register nearest the mean clock arrival,
# and at_mean_arrival picks that register when the constraints are read.
# Read before any parasitics, it picked u_column1.rsp_rdata[17] on run
# quad-28's routed database, whose early arrival at FF was 347.8 ps
# against a mean of 410.8 ps, and this stage's repair then
# chased hold misses into the partitions' out_ready pins that the sign-off,
# which reads the parasitics first, does not see. The constraints are read
# once with ideal budgets to define the clocks, and again with the
# parasitics loaded.
set ::clock_tree_built 0
read_sdc $::env(SDC)
source $kit/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDFL* DFFASRHQN* DHL* DLL* ICG*}
set reports [file dirname $::env(REPORT)]

# one free site beside each cell, as in the placement stage
set_placement_padding -global -left 1 -right 1

set block [ord::get_db_block]
set tech [ord::get_db_tech]

# global route
# the packet nets are drawn already and stay special until detailed routing is done.
# With the buses drawn, no layer needs holding back: at 0.1 on every layer the
# router had not removed its last overflow after 30 minutes, and at 0 it ended
# without overflow in about a minute (runs/quad_route.rst).
set_global_routing_layer_adjustment M2-M7 0.0
tee -variable route_log -quiet [list global_route -congestion_iterations 30 -allow_congestion -verbose \
  -congestion_report_file $reports/6_route_congestion.rpt]
puts $route_log
proc total_overflow {route_log} {
  if {![regexp {Total\s+\d+\s+\d+\s+\S+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $route_log -> overflow]} {
    error "no overflow total in the global route report"
  }
  return $overflow
}
set overflow [total_overflow $route_log]

# repair with global route parasitics
# The packet nets and the drawn trunk, H-tree and taps stay as they are, as
# in the tree stage: no cell of the top may sit on a packet bus.
estimate_parasitics -global_routing
set_dont_touch [get_nets {tm*_* mac*_*}]
set_dont_touch [get_nets {clk clk_trunk_* clk_htree_* clk_tap_*}]
global_route -start_incremental
# Routed, the top had 139 pins over the slew limit at SS, worst 586 ps on a
# scan-enable branch of 72 loads, which case analysis had kept from repair
# (run quad-7). The case is lifted for this repair, and slew and load keep
# a margin for the detours that the router adds.
unset_case_analysis [get_ports {scan_en test_mode}]
# The slew margin is 25%: with 15%, 26 pins in the export packer's lanes
# came out of the route up to 22% over the limit at SS (release 1.0).
repair_design -slew_margin 25 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]
# Setup keeps 30 ps: extracted from the detailed routes, the export outputs
# and u_time came out up to 45 ps below this stage's estimate (run quad-8).
repair_timing -setup -setup_margin 30 -repair_tns 100
# hold on placement estimates: in incremental mode every hold buffer makes the
# router update its dirty routes over the whole die. With a margin of 10 ps,
# the routed top missed hold by 13.4 ps at FF on 84 endpoints at sign-off
# (cfg_out_ready into the decoder, run quad-10), so the margin is 30 ps.
# Scan shift paths keep 10 ps, as in the tree stage. A scan flop's QN goes
# straight to its neighbour's SI, and at 30 ps on every path this stage
# added 9,026 hold buffers in release 1.0 (quad-27), 8,000 and more of
# them on scan paths (2,412 in u_report_queue, 1,400 in u_export_packer),
# which filled the west column and column 0's end of the spine; the
# buffers reached the 30% limit of the repair, and the second round below
# could add only 4 of those the decoder's inputs needed (RSZ-0064, hold
# 8.7 ps where it aimed at 20).
# Scan hops between clock trees. A scan hop whose capture register is
# clocked well after its launch register loses more hold between the global
# route and the sign-off than the 10 ps that scan paths keep: in run quad-29,
# u_column2.rsp_rdata[52] to u_column3.rsp_rdata[45]/SI, whose capture
# register (column 3, gated) was clocked 77 ps after the launch register
# (column 2) at FF, came out at -5.8 ps. A scan input whose capture clock
# arrives more than 30 ps after its launch clock keeps the functional
# margin. The skew is taken from the hold check itself, at the corner that
# sets it: measured at SS, the hop of run quad-31 below had its clocks 15 ps
# apart, against 75 ps at FF, where it missed. Scan hops from a partition's output
# are left out, since the partition's clock pin is not its registers' clock.
proc late_capture_scan_pins {scan_pins margin} {
  # the path ends are read first: a clock arrival asked for in between
  # sends the timer over the paths again and the path ends are freed
  set hops {}
  foreach path_end [find_timing_paths -path_delay min -to $scan_pins -group_path_count 1000000 \
                      -endpoint_path_count 1 -slack_max $margin] {
    # the start point is the launch register's output pin, or a scan port
    set start [get_property $path_end startpoint]
    if {[$start is_top_level_port]} continue
    if {[[[sta::sta_to_db_inst [$start instance]] getMaster] isBlock]} continue
    # the required time less the hold time is the capture clock, late and
    # less the common path's pessimism, plus the 8 ps of hold uncertainty
    lappend hops [list [get_full_name [$start instance]] [get_full_name [get_property $path_end endpoint]] \
                    [sta::time_sta_ui [expr {[$path_end data_required_time] - [$path_end margin]}]]]
  }
  set names {}
  foreach hop $hops {
    lassign $hop launch_cell end_name capture
    set launch [get_pins -quiet $launch_cell/CLK]
    if {[llength $launch] == 0} continue
    # the earliest launch clock over the corners is the one at FF
    set skew [expr {$capture - 8.0 - [get_property $launch arrival_min_rise]}]
    if {$skew > 30.0} {
      dict set names $end_name [format %.1f $skew]
    }
  }
  return $names
}
proc repair_hold {margin scan_margin} {
  set scan_pins [get_pins -quiet */SI]
  if {[llength $scan_pins] == 0} {
    error "no scan input pins found"
  }
  set late [late_capture_scan_pins $scan_pins $margin]
  puts "scan inputs with a capture clock over 30 ps after the launch clock, under $margin ps of hold: [dict size $late]"
  dict for {name skew} $late {
    puts "  $name: capture $skew ps after launch"
  }
  set held [lmap pin $scan_pins {expr {[dict exists $late [get_full_name $pin]] ? [continue] : $pin}}]
  set_false_path -hold -to $held
  repair_timing -hold -hold_margin $margin -max_buffer_percent 30
  unset_path_exceptions -hold -to $held
  repair_timing -hold -hold_margin $scan_margin -max_buffer_percent 30
}
# what the repair leaves on scan inputs
# repair_timing -hold leaves a few endpoints under its margin (RSZ-0064).
# In a trial on release 1.0's partition views, the scan hop from
# u_node3.turn[2] to u_node3.out_data[28]/SI, a free register into a gated
# one of column 3 with no cell between them, kept 6.6 ps at FF on
# global-route parasitics and came out at -2.7 ps after the route, where
# the ECO's flavour swaps find no cell to slow. Each scan input still
# under the scan margin after the repair on global-route parasitics gets a
# BUFx2 of its own ahead of it. In run quad-30 the hop from
# u_column2.rsp_rdata[52] to u_column3.rsp_rdata[45]/SI, whose capture
# register was clocked 75 ps after its launch register at FF (48 ps of that
# on one leaf of u_column3's gated tree, routed on M2 and M3), came out at
# -4.3 ps after the route, where the global route had left it over 10 ps;
# a scan input whose capture clock is more than 30 ps after its launch
# clock is therefore mended under 20 ps, the second round's functional
# margin.
proc mend_scan_hold {limit late_limit} {
  set names {}
  foreach path_end [find_timing_paths -path_delay min -to [get_pins */SI] -group_path_count 1000000 \
                      -endpoint_path_count 1 -slack_max $limit] {
    lappend names [get_full_name [get_property $path_end endpoint]]
  }
  dict for {name skew} [late_capture_scan_pins [get_pins */SI] $late_limit] {
    if {$name ni $names} {
      lappend names $name
    }
  }
  set index 0
  foreach name $names {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $name] \
      -buffer_name hold_scan_$index -net_name hold_scan_net_$index
    puts "scan input $name: a buffer of its own (hold_scan_$index)"
    incr index
  }
  return $index
}
estimate_parasitics -placement
repair_hold 30 10
unset_dont_touch [get_nets {tm*_* mac*_*}]
unset_dont_touch [get_nets {clk clk_trunk_* clk_htree_* clk_tap_*}]
detailed_placement
tee -variable route_log -quiet [list global_route -end_incremental -allow_congestion -verbose]
if {[regexp {Total\s+\d+\s+\d+\s+\S+%} $route_log]} {
  set overflow [total_overflow $route_log]
}
estimate_parasitics -global_routing

# hold again on global route parasitics
# The clock wires of the west column route longer than the tree stage's
# estimate: in run quad-25 the column 0 gate root and the decoder's word
# gate took 87.8 and 91.1 ps at FF once routed, and the decoder's
# registers (cfg_in_sop to u_cfg_decoder.word_cut) missed hold by 52.9 ps
# at this stage and 58.4 ps after the route, where the placement estimate
# above had left them 30 ps to spare. Hold is repaired once more on this
# stage's parasitics, outside the incremental mode, and the top is routed
# globally again from the start (about a minute without overflow).
if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < 20.0} {
  set_dont_touch [get_nets {tm*_* mac*_*}]
  set_dont_touch [get_nets {clk clk_trunk_* clk_htree_* clk_tap_*}]
  repair_hold 20 10
  unset_dont_touch [get_nets {tm*_* mac*_*}]
  unset_dont_touch [get_nets {clk clk_trunk_* clk_htree_* clk_tap_*}]
  detailed_placement
  tee -variable route_log -quiet [list global_route -allow_congestion -verbose]
  if {[regexp {Total\s+\d+\s+\d+\s+\S+%} $route_log]} {
    set overflow [total_overflow $route_log]
  }
  estimate_parasitics -global_routing
}
set mended [mend_scan_hold 10 20]
puts "scan inputs under 10 ps on the last global route, or under 20 ps with a late capture clock, each given a buffer: $mended"
if {$mended > 0} {
  detailed_placement
  tee -variable route_log -quiet [list global_route -allow_congestion -verbose]
  if {[regexp {Total\s+\d+\s+\d+\s+\S+%} $route_log]} {
    set overflow [total_overflow $route_log]
  }
  estimate_parasitics -global_routing
}
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "global route: overflow %d, worst setup slack %.1f ps, hold %.1f ps" $overflow $setup_slack $hold_slack]
write_db $::env(OUT)
set hold_buffers 0
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    incr hold_buffers
  }
}
set handle [open $::env(REPORT) w]
puts $handle [format "global route overflow %d, worst setup slack %.1f ps, hold %.1f ps, %d hold buffers in the top" \
  $overflow $setup_slack $hold_slack $hold_buffers]
close $handle
if {$overflow > 0} {
  error "detailed route skipped: overflow $overflow"
}

