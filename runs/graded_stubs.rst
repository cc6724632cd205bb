Graded packet stubs, run pipe-22
================================

The partition's routing violations, LVS shorts and DRC markers of runs
pipe-16 and pipe-18, its router's twenty passes over three hours, and the
ECO's DRT-1231 all pointed at one cause: every packet pin was an M6 stub
50 um long, so M6 from x 0 to 50 um and from 98.6 um to the east edge held
only stubs and the blockages between them, over the depth memory and beside
the count memory. The input nets dropped from their stubs onto the depth
memory's west side, where most shorts lay. This run rebuilds the partition
from its floorplan with each stub graded to its own M7 landing.
Threads: 8 for every partition stage and for the router.

Floorplan
---------

A stub needs M6 only as far as its landing. The top lands the northmost
stub of a bus on the free M7 track nearest the partition's edge, so the
stubs beside the macros, which stand along the north edge, are the
shortest. The floorplan computes each landing from the top's M7 strap
columns over the partition (``flow/pipe/landings.toml``) and the top's track
grid, and gives each stub its landing plus 0.3 um::

  free M6 tracks on each packet edge: 810
  packet stubs: west 0.540 to 46.602 um, east 0.594 to 41.634 um
  M6 blockages beside the in_* stubs: 815, the longest stub 46.602 um
  M6 blockages beside the out_* stubs: 813, the longest stub 41.634 um

Beside the macros (north of y 56 um) the 228 input stubs end by 18.1 um,
west of ``u_stat_depth`` at 29.2 um, and the 198 output stubs begin at
132.4 um, east of ``u_stat_count`` at 104.5 um. No stub and no stub-zone
blockage lies over a macro.

The floorplan was reviewed before its route (findings G1 to G6 in the
design review). Three findings changed it:

- The top's M7 pitch (17 pairs at 9.419 um) did not divide the partition
  pitch of 160.128 um, so the straps over ``u_pipe1`` to ``u_pipe3`` lay 5 to
  15 nm west of those over ``u_pipe0``, and 12 packet nets of ``u_pipe1``
  would have landed past their stubs. The top now draws 18 pairs at
  8.896 um, ``landings.tcl`` fails unless the straps lie alike over all
  eight copies, and ``buses.tcl`` wants the via's enclosure on the stub.
  The top's bus stage on this floorplan drew all 8,992 packet nets.
- The blockages beside the stubs came from one sweep over both edges and
  left 284 west and 362 east M6 tracks open to both levels' routers. Each
  edge is now swept on its own, and a short stub's own track is blocked past
  its end as far as its neighbours reach. A scan of the abstract against
  the partition's blockages finds no track left open.
- pdngen cut three VSS straps short where a stub ran 0.084 um beside them.
  Stubs keep 0.1 um from the straps, and the grid stage fails on a strap
  that does not span the core.

Clock tree
----------

The tree stage now moves each leaf buffer more than 5 um from the median of
its registers to that median (67 buffers, the largest move 46.5 um), for
the clock-pin slew at TT, and gives the clock nets double spacing at the
default width. The graded stubs moved the ungated port registers
(``in_ready``, ``out_valid``) behind a chain of delay buffers to 44.5 ps
after the mean at SS, against the sign-off limit of 44.4 ps, so the stage
takes delay buffers off the latest port register's clock path while it is
more than 35 ps late::

  port registers at SS: mean 295.1 ps, latest +44.5 ps (u_output.out_valid$_SDFFE_PN0P_/CLK), earliest -13.9 ps
  delay buffer taken out: delaybuf_32_clk
  port registers at SS: mean 294.1 ps, latest +27.5 ps (u_output.output_fields[508]$_DFF_P_/CLK), earliest -12.8 ps
  port registers ss: 2204, mean latency 290.6 ps, largest offset 30.0 ps

The packet inputs' minimum budget is now -15 ps (the top's port buffer).
The tree stage's hold repair sized for it left setup at -26.4 ps on three
inputs at the south end of the west edge (``in_data[494]`` into
``u_input.stage_fields[581]``, five hold buffers before the AO21 that
selects the skid register), which the global route's repair then closed.

.. list-table::
   :header-rows: 1

   * - stage
     - pipe-16 (stubs of 50 um)
     - pipe-22 (graded stubs)
   * - tree stage, setup / hold after repair
     - +8.3 / +6.1 ps
     - -26.4 / +5.5 ps
   * - port registers at SS, largest offset
     - 31.7 ps
     - 30.0 ps
   * - area after the tree stage
     - 7,342 um2
     - 7,400 um2
   * - global route, overflow
     - 0
     - 0
   * - global route, M6 demand of its resource
     - 62,481 of 144,666 (43.2%)
     - 47,515 of 134,186 (35.4%)
   * - global route, setup / hold after repair
     - +4.3 / +10.7 ps
     - +5.8 / +11.8 ps

Detailed route
--------------

The router started from the global route with no overflow and setup within
10 ps, on 8 threads with its default passes, and ended with no violation
after its 29th pass, 67 minutes in detailed routing and 70 minutes for the
stage (run pipe-16: 1,153 markers after twenty passes and 171 minutes on 12
threads)::

  [INFO DRT-0199]   Number of violations = 21219.
  [INFO DRT-0199]   Number of violations = 5850.
  ...
  [INFO DRT-0199]   Number of violations = 652.
  [INFO DRT-0199]   Number of violations = 5.
  [INFO DRT-0199]   Number of violations = 5.
  [INFO DRT-0199]   Number of violations = 0.
  router violations 0
  [INFO ANT-0002] Found 0 net violations.

Most of the markers of the middle passes were end-of-line keep-outs and
shorts on M5 and cut spacing on V4 and V5 (1,121, 195 and 363 after the
fifth pass), which the later passes cleared.

The ECO's flavour swaps (7 cells, for setup) left, in the flow's own
extraction, setup +8.2 ps and hold +6.8 ps with no slew violation.

Sign-off of pipe-22 before the cell ECO
---------------------------------------

The whole sign-off run of the partition (``signoff run
signoff/telemetry_pipe.toml -j 8``, without the record) on this database
passed routing, LVS, DRC and electrical, which had been open since the
first route, and left two checks open::

  FAIL  routing      6 of 7 items passed, 484 s
          fail pending/*: nothing fails under the pending row telemetry_pipe:routing: remove the row
  OPEN  slack        34 of 36 items passed, 184 s
          fail hold/func/FF: -0.000653 ns (at least 0), in_ts[26] to u_input.skid_fields[26]$_DFF_P_/D; 1 of 18116 endpoints miss
  OPEN  clocks       8 of 10 items passed, 611 s
          fail slew/func/TT: 83.446 ps (at most 60), g_stage[3].u_stage.beat[31]$_DFF_P_/CLK; 9 of 8881 pins over

The routing, lvs, drc and electrical rows were taken out of the pending
list. The hold miss is a packet input under the new -15 ps minimum, which
the flow's extraction read as +6.8 ps. The clock pins over the limit are on
two leaves whose 20 registers spread over 46 um after placement repair (the
flow's SS reads 95.1 ps where the sign-off's TT reads 83.4 ps).

.. list-table::
   :header-rows: 1

   * - check
     - pipe-18 (stubs of 50 um)
     - pipe-22 (graded stubs)
   * - routing
     - 1,274 violations
     - passes
   * - lvs
     - 25 shorts
     - passes
   * - drc
     - 348 in 6 rules
     - passes
   * - electrical
     - 7 pins over the slew limit at FF
     - passes
   * - hold at FF
     - -7.1 ps on 5 endpoints
     - -0.7 ps on 1 endpoint
   * - clock-pin slew at TT
     - 107.6 ps on 49 pins
     - 83.4 ps on 9 pins
   * - route stage
     - 171 min, 12 threads, 20 passes
     - 70 min, 8 threads, 29 passes

ECO with new cells
------------------

The ECO stage with new cells (``flow/pipe/eco_route.tcl``) mends what the
swaps leave: hold to 8 ps in the flow's extraction, and each clock leaf
whose registers see more than 60 ps at SS is split in two, a copy of its
buffer taking the half of the registers farther from it. Four leaves were
split and 45 hold buffers and 3 repair buffers added; 96 nets were routed
again. The packet nets keep their wires.

Its router stopped once, 20% into its first pass, with::

  [ERROR DRT-1231] Pin PIN/out_data[265] does not have access point

on a packet net that the ECO had not touched. With graded stubs an ECO's
router still meets this error on a stub that a worker's box cuts. The stage
reads the pin from the router's report, takes up that net's wire and starts
the router again.
