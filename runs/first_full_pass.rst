First full pass to GDS
======================

Both levels were taken from synthesis to GDS (``make final-pipe``, then
``make final-quad``), with the router of each stopped after its first pass
so that every remaining problem shows in one pass. The partition is run
pipe-9 (commit 2f563a2 through its route stage, 9e65605 for its final
stage), the top run quad-6 (commit 0d9cfd6 for its global route, d72d21c
for its detailed route, 9f12561 for its final stage). Threads: 8 for the partition's stages and the
top's detailed route, 4 for the top's other stages.

Partition, run pipe-9
---------------------

The partition went back to the budgets of pipe-4 (packet inputs 520 / 0 ps)
after the negative minimum input delays of pipes 5 to 8 could not be routed
(``pipe_input_budget.rst``). Every stage up to the global route repeated
pipe-4's figures exactly.

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS (ps)
     - hold (ps)
     - other
   * - tree, after repair
     - +11.7
     - +6.0
     - 56%; port registers within 28.8 ps of their mean at SS, 23.0 at FF
   * - global route, two repair rounds
     - +5.0
     - +7.1
     - overflow 0
   * - detailed route, first pass
     -
     -
     - 24,738 markers; 35 minutes of routing on 8 threads (2,450 s for the stage); no antenna violation
   * - final, extracted (flow's report)
     - +1.7
     - -5.3 at FF (``in_qdepth[9]`` to ``u_stats.stage1_depth[9]``)
     - 7,438 um2, 57%

The final stage first stopped with ``DPL-0050 No fillers found for LVTN``:
the filler list held only the R flavour. Each flavour's fillers are now
given. The GDS merge then failed on the empty macro cells, because the
platform's ``def2stream.py`` takes the cells allowed to be empty from the
environment (``GDS_ALLOW_EMPTY``), not from a script argument.

The first whole sign-off run (``signoff run signoff/telemetry_pipe.toml
--record -j 6``, 30 minutes) gave these figures (``runs/signoff.csv``)::

  setup_slack_ns=0.001734 hold_slack_ns=-0.000196 power_mw=40.38
  cell_area_um2=6172.7 wire_length_um=3.0725e+05 timed_endpoints=37659

Passed: lock, design, bench, coverage, mutants, size, gatesim (every bench
run on the final netlist, BIST over the four macros among them), placement,
macros, grid, antenna, crossings, parasitics, corners, clocks, sdc,
constrained, exceptions and power; each of those also failed only because
its pending row had nothing left under it. Open:

- slack: hold at FF misses by 0.0002 ps on one of 18,116 endpoints, a scan
  path from ``u_input.stage_fields[358]`` to ``u_stats.stage5_depth[4]``;
- electrical: 38 pins over the 320 ps slew limit at SS, worst 345 ps
  (``_38260_/B1``), 61 at FF;
- lvs: 1,030 shorts, and drc and routing: the first pass's markers;
- ir: the VSS feed point (M6, 7.767, 19.396) of the landing file lies on
  no VSS wire, so that rail was not analysed; VDD passed;
- equiv, rtl and structure: the run compared the netlists with the scan
  chains live and flagged the report's reserved bits 6 to 0 as constant
  outputs. The configuration now holds the inserted scan at 0 in the
  functional compare and lists the reserved bits, and a second run was
  started with it.

Top, run quad-6
---------------

The top was built on views of pipe-9's tree stage (an estimate; its routed
views were written afterwards for sign-off), with the fixes of
``quad_route.rst``.

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS (ps)
     - hold (ps)
     - other
   * - placement, ideal clocks
     - -41.2, 88 endpoints
     - +25.9
     - 18,184 cells, SLVT 9.8%
   * - tree, after repair
     - -27.1, 5 endpoints
     - -24.1, 1,055 endpoints (packet inputs)
     - delay chains of 0, 0, 2 and 1 buffers
   * - global route, repair at SS and FF
     - -106.1
     - -29.4
     - overflow 0
   * - detailed route, first pass, extracted at SS
     - -147.1 (``u_reset.core_reset_n`` to ``u_column3.pipe_time_valid``)
     - -40.2 (``u_column1.col_req_target[1]`` to ``u_column2.col_req_target[1]``)
     - 21,213 markers; 15 minutes of routing on 8 threads

Three things stopped the top on the way and were fixed:

- The route stage's hold repair at FF found 2,994 failing endpoints and
  stopped at its buffer limit (``RSZ-0060``) at 10%; it may now add 30%.
- Inside the router's incremental mode every hold buffer made it update its
  dirty routes over the whole die, so hold is repaired on placement
  estimates at both levels.
- After the router's pass the stage crashed with signal 11: the packet-net
  conversion read the landing via from a box that destroying the special
  wires had freed. The via is now read first. The stage was split into a
  global route stage and a detailed route stage, and the global route
  database of the crashed run (made by the same commands) was kept.
- The sign-off's netlist reader refused the top's netlist, because the tree
  stage named each delay-chain buffer and its output net alike
  (``clk_delay_2_1``); the final stage now renames such nets.

The worst setup path is the core reset's fan-out from ``u_reset`` in column
0 along the spine to column 3, with a 165 ps stage on a long wire; the
worst hold paths run between spine registers of neighbouring columns at FF.

Sign-off of the partition, second run
-------------------------------------

With the inserted scan held at 0 in the functional compare and the
reserved report bits listed, the second whole run (``signoff run
signoff/telemetry_pipe.toml -j 5``, about 40 minutes beside the top's run)
passed equiv, rtl, structure and record (its figures within 2% of the
first run's), and its verdict is OPEN: slack, electrical, lvs, drc, routing
and ir fail as above, each with its pending row.

Sign-off of the top
-------------------

The top's whole run (``signoff run signoff/telemetry_quad.toml --record -j
6``) read the routed partition's views. Its first attempt stopped at the
netlist reader (the name clash above) and was run again after the fix.
Figures read from it:

- slack: setup at SS -146.8 ps on 36 endpoints (the core reset's fan-out),
  output setup -57.8 ps on ``scan_out[12]``; hold at FF -38.4 ps on 137
  endpoints (``u_column1.col_req_target[1]`` to ``u_column2``), -13.4 ps at
  TT, -0.05 ps at SS (``u_pipe5/cfg_rsp_rdata[3]``);
- electrical: 193 pins over the slew limit at SS (worst 554 ps at the
  clock gate ``u_column3.u_req_gate``'s SE pin), 8 over the capacitance limit;
- crossings: 181 crossings with no entry, among them the two reset
  synchronizers, the time toggle synchronizers and the partition outputs
  that the views leave unclocked (the constant report bits among them);
- passed: lock, size, design, structure, equiv, rtl, placement, grid,
  macros, antenna, bench, gatesim (all eight partitions' netlists, 32
  macros), parasitics, corners, coverage, power, and ir (VDD 0.43%, VSS
  0.36%, fed at the bumps only).

Own checks on the final netlists and databases (``make scan-flush-pipe
scan-flush-quad four-state-pipe four-state-quad clock-report-pipe
clock-report-quad check-targets flat-timing``): every chain of both levels
flushes with 0 errors; no control output is unknown after reset; the
partition's port registers lie within 29.9 ps of their mean at SS (22.7 at
FF); the top's partition clock pins are at 441.6 to 452.9 ps and its
registers at 626.4 to 824.4 ps at SS; flat timing in mode func misses
setup by 147.8 ps at SS and hold by 41.5 ps at FF; the target check finds
signal shapes in the reserved M6 bands (24 in the partition, 48 at the
top) and passes the rest.
