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
repair_design -slew_margin 15 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]
# Setup keeps 30 ps: extracted from the detailed routes, the export outputs
# and u_time came out up to 45 ps below this stage's estimate (run quad-8).
repair_timing -setup -setup_margin 30 -repair_tns 100
# hold on placement estimates: in incremental mode every hold buffer makes the
# router update its dirty routes over the whole die. With a margin of 10 ps,
# the routed top missed hold by 13.4 ps at FF on 84 endpoints at sign-off
# (cfg_out_ready into the decoder, run quad-10), so the margin is 30 ps.
estimate_parasitics -placement
repair_timing -hold -hold_margin 30 -max_buffer_percent 30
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
if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < 10.0} {
  set_dont_touch [get_nets {tm*_* mac*_*}]
  set_dont_touch [get_nets {clk clk_trunk_* clk_htree_* clk_tap_*}]
  repair_timing -hold -hold_margin 20 -max_buffer_percent 30
  unset_dont_touch [get_nets {tm*_* mac*_*}]
  unset_dont_touch [get_nets {clk clk_trunk_* clk_htree_* clk_tap_*}]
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
set handle [open $::env(REPORT) w]
puts $handle [format "global route overflow %d, worst setup slack %.1f ps, hold %.1f ps" $overflow $setup_slack $hold_slack]
close $handle
if {$overflow > 0} {
  error "detailed route skipped: overflow $overflow"
}

