Eighth closure pass: quad-25's sign-off, the partition's hold, the top's clock tree
====================================================================================

This pass starts from the partition of run pipe-22 (routed to 0
violations, whole sign-off OPEN on hold -0.7 ps at FF and clock-pin slew)
and the top of run quad-25 (built on pipe-22's views, no sign-off run yet).
Threads: 8 for the partition's stages and its router, 4 for the top's
stages, 12 for the top's router, 8 for each sign-off run.

The top's whole sign-off run on quad-25
---------------------------------------

``signoff run signoff/telemetry_quad.toml -j 8 --record`` under the 24 GB
address-space limit that ``make signoff`` sets, on quad-25's final database
with pipe-22's views (the partition's TT view was written first, in a
session of its own). It ended SIGNOFF FAIL with 20 checks passing::

  FAIL  grid         5 of 7 items passed
        fail pins: 17984 supply pins are on no net of their kind (global_connect
        ties cells that were added late): port_buffer_tm0_valid/VDD, ...
        fail connected/VDD: 1 pins and shapes are cut off: M9 (678.228um, 0.000um)
        - (679.828um, 228.000um)
  ERROR ir           the current of port_buffer_tm0_valid, ... and 8989 more cannot
        be counted, since their supply pins are on no supply net
  OPEN  lvs          6 of 7 items passed, 648 s
        fail shorts: 5 shorts: VDD to _09247_ to net3059 to net6360, VSS to
        exp_data[102] to exp_data[113] to exp_data[117], _01537_ to _09355_, ...
  OPEN  routing      4 of 19 items passed
  OPEN  drc          3 of 7 items passed (142 M4.AUX.3, 8 M4.S.1, 2 M4.S.2, 2 V3.W.1)
  OPEN  slack        fail setup/func/SS: -0.06876 ns, cfg_in_data[39] to
        u_cfg_decoder.word_data[39]; 197 of 15565 endpoints miss
        fail hold/func/FF: -0.03702 ns, u_column1.rsp_rdata[3] to
        u_column0.rsp_rdata[3]; 110 of 15595 endpoints miss
  OPEN  clocks       fail port_skew/func/SS/clk: 0.072381 ns (at most 0.04444),
        u_export_packer.g_read_copy[8].copy at 0.7614, mean 0.689; 232 of 1193 over
        fail slew/func/TT: 60.226 ps (at most 60), u_column3.rsp_rdata[1]; 2 of 4779
  OPEN  electrical   fail slew/func/SS: 14 pins over; worst _17530_/B2 0.4056 ns
  PASS  placement, parasitics, power, crossings, corners, macros, bench,
        gatesim, coverage, mutants, equiv, structure, sdc, constrained, ...

What it showed, cause by cause:

- Grid and IR. ``buses.tcl`` marks each port buffer do-not-touch, and
  ``global_connect`` passes over such a cell (ODB-0383 in the finish
  stage's log), so none of the 8,992 port buffers had a supply net. The
  bus stage now ties their VDD and VSS pins when it makes them. The last
  M9 strap at x 678.2 um lay east of the last M8 strap and had no via;
  the grid stage now draws an M9 strap only over the M8 straps' extent.
- LVS. For the first time the command's lvs check ran on the top within
  the 24 GB limit (648 s), so its row is no longer a ``tool:`` row: it
  lists 5 shorts, at the places of the router's markers.
- Routing and DRC. Of the router's 111 markers, 75 shorts lie between the
  export ports' M4 pins at the west edge and the V4 pads of the first M5
  VSS strap, 0.24 um in from the edge, one every 0.27 um where a rail's
  via stack meets the pin's track; the DRC's 142 'M4 may not bend' lie at
  the same pins. The first M5 pair now stands 2.7 um in from the west edge,
  so the router has room to take each pin to a free track before it.
  11 corner spacings on M5 between neighbouring port-buffer stacks at the
  south edge (mac4_data) and small groups at x 5.8 um and at x 135.3,
  y 105.7 um are not addressed in this pass.
- Slack and clocks. The decoder's registers were clocked 170 ps after the
  mean. Their clock passed two wires of about 130 um without a buffer:
  from ``clk_tap_0`` (x 113.7 um) to the column's gate root ``clk_gates_0``
  (x 33 um), and from a leaf of that root's tree (x 26 um) to
  ``u_cfg_decoder.u_word_gate`` (x 121 um), each about 100 ps at SS in the
  sign-off. Hold repair at FF then put up to seven buffers on each
  decoder input, and setup at SS missed by 68.8 ps on 197 endpoints. A
  probe of the tree stage showed that the tree builder itself moves the
  driver of each net that it is given (the column roots) to the middle of
  the net's tree: ``clk_gates_0`` went from the tap to x 66 um before any
  other step. The two registers 79 ps before the mean
  (``u_column1.col_req_wdata[46]``, ``u_reset.u_core_sync.stage1``) are
  free registers away from the west column, where nearly all port
  registers are. The two clock pins over the slew limit sit on a leaf of 6
  registers strung over 140 um of the spine.

Top tree stage, trials on quad-25's placement
---------------------------------------------

Each trial ran the tree stage alone on quad-25's placement (4 threads),
with the report lines of the stage::

  quad-25:   port registers spread 112.4 ps, clock-pin slew at SS 87.6 ps on 9 pins,
             setup -7.5 ps, hold +10.0 ps
  trial 1:   roots held FIRM beside their taps during the tree, -distance_between_buffers 60:
             spread 79.1 ps, slew 75.7 ps on 3 pins, setup +7.3 ps, hold +10.1 ps
  trial 2:   + delay buffers on the clock pins of port registers > 30 ps early (4 buffers):
             spread 40.8 ps, slew 75.7 ps on 3 pins, setup +11.2 ps, hold +10.1 ps
  trial 3:   + leaves whose registers spread over 50 um split (4, then 2):
             spread 40.8 ps, slew 54.6 ps, 0 pins over 60 ps, setup +11.2 ps, hold +10.1 ps

(limit for the spread: 44.4 ps; for the slew: 60 ps at TT.) A first try
with ``repair_clock_nets -max_wire_length 60`` stopped with RSZ-3006 on the
drawn trunk, which it does not leave alone; a first split procedure
crashed on a leaf split twice, since both copies took one name. The stage
now keeps the roots in place, buffers every 60 um, splits wide leaves and
delays early port registers (trial 3). Column 0's registers still sit
69.4 ps later than the partitions' registers (quad-25: 95.0 ps), since the
west column lies 75 to 110 um from its tap.

Top global route stage: hold on global-route parasitics
-------------------------------------------------------

Hold is repaired on placement parasitics inside the incremental global
route, where the west column's clock wires looked short. A trial on
quad-25's tree stage repaired hold once more on global-route parasitics
(margin 20 ps, outside the incremental mode, then a new global route):
hold -52.9 ps became -42.6 ps, setup -8.8 ps became -17.8 ps, and the
repair placed only 4 buffers on 5,135 endpoints, since the decoder's
inputs had no setup to spare with its late clock. It stays in the stage,
behind the tree-stage fix above, which removes the late clock.

Partition hold at FF
--------------------

pipe-22's sign-off read the ECO's +6.8 ps on ``in_ts[26]`` to
``u_input.skid_fields[26]`` as -0.7 ps. The ECO stage's hold swaps now take
every path under 8 ps at FF, not only the failing ones. Three trials on
pipe-22's routed database, each through the finish stage and
``signoff run --only parasitics,slack``:

  =========================  ===========  ==========================  ========================
  hold candidates            swaps        flow after the ECO          sign-off
  =========================  ===========  ==========================  ========================
  under 8 ps                 11 (4 hold)  hold +9.1 ps                FF passes; SS -0.46 ps on
                                                                      scan_in[1] to u_stats.
                                                                      u_reports.spare[116]/SI
  under 15 ps                196 (189)    hold +9.9 ps                not run (setup report
                                                                      broken: -1007.6 ps on 0
                                                                      endpoints)
  under 8 ps, no register    9 (2 hold)   hold +8.0 ps                all 36 timing items pass:
                                                                      setup +12.5 ps, hold
                                                                      +2.9 ps
  =========================  ===========  ==========================  ========================

The first trial also moved registers to a slower flavour, which changes
the load on their clock leaves; the scan input's hold at SS went from +0.4
to -0.5 ps, and without register swaps (third trial) every hold check
passed. Registers now keep their flavour. The stage's 'after' line reads setup as about -1,000 ps on
0 endpoints in the second and third trials, which the sign-off does not
confirm (+12.5 ps); that line is not used by any later stage and is listed
as a weakness of the report.

Partition clock-pin slew
------------------------

The two leaves over the limit in pipe-22 (stage 3's beat clock, leaf 12:
55.8 ps at SS at the tree stage, 95.1 ps routed; u_output's leaf 25: 75.6
and 74.7 ps) were split at the tree stage in a trial on pipe-22's
placement, every leaf over 48 and then 50 ps at SS. Each split adds a
buffer input on the parent net, whose slew (58 ps at SS on stage 3's beat
clock) sets the leaf buffers' own, and more leaves went over the limit
after a round than before (5, then 7). The port registers' spread rose
from 30.0 to 45.4 ps (limit 44.4 ps) and hold at the tree stage from
+5.5 to -28.1 ps. The trial was left out; the stage is as in pipe-22.

Run quad-26: the top with this pass's flow on pipe-22's views
-------------------------------------------------------------

The top's stages from the grid to the ECO, with the flow of commit 414ea0b,
on pipe-22's views (4 threads; the router 12), beside the release run::

  5_cts: 96 s     delay chains 0 1 0 0, free-register chains 5 3 4 4
                  setup +11.2 ps, hold +10.1 ps
                  port registers on clk 1196, mean 773.4 ps, spread 40.8 ps (limit 44.4 ps)
                  clock-pin slew at SS: worst 54.6 ps, 0 pins over 60 ps
  6_1_global_route: 376 s
                  hold repair on placement estimates: 5,720 endpoints, 39 buffers
                  (quad-25: 10,873 and 497); on global-route parasitics: 38 endpoints, 4 buffers
                  global route overflow 0, worst setup slack -17.8 ps, hold 8.0 ps
  6_route: 1018 s router violations 15, packet nets 8992
                  worst setup slack -16.7 ps, tns -54.9 ps, worst hold slack 1.0 ps
  6_eco: 57 s     16 cells moved to a faster flavour
                  after ECO: worst setup slack 5.2 ps, worst hold slack 2.1 ps

With the decoder's clock no longer late, hold repair needed 43 buffers
where quad-25 took 501, and the flow's own hold and setup after the ECO
are met. The router left 15 markers (quad-25: 111), none at the west edge
any more: all 15 lie in 2.5 by 2.5 um of the spine at x 116 to 118 um,
y 112 to 114.5 um, beside column 0's tap. There the tap, both column
roots, held in place during the tree, and the heads of the delay chains
stand on one spot beside an M5 VDD strap (x 116.3 um): 5 metal spacings,
5 shorts (3 of them signal wires against VDD or VSS), 4 end-of-line
keep-outs. Spreading those buffers over a few rows is the next step; it is
not in the release.
