Sixth closure pass
==================

The build folder of the fifth pass was still on the machine, so the
partition's routed database of run pipe-16 was kept. This pass took up the
partition's ECO, which had stood outside the chain to GDS since its router
stopped with DRT-1231, ran ``make signoff`` end to end in one command from a
clean clone, and tried the next partition floorplan and constraint changes
up to the tree stage. Threads: 8 for the partition's stages and ECO, 4 for
the top's stages and 12 for its router, 8 for each sign-off run, 3 for the
trials beside them.

Partition ECO, run pipe-18
--------------------------

On pipe-16's routed database the ECO's router stopped with::

  [ERROR DRT-1231] Pin PIN/out_data[476] does not have access point
  [ERROR DRT-1231] Pin PIN/out_data[379] does not have access point

in its first pass, at 20%. In the router's source (``FlexDRWorker``, the
step that sets up a net's pins in a worker) a pin's access points are kept
only where they fall inside the worker's route box, and the error is raised
when none is left. The packet pins are M6 stubs 50 um long (x 98.6 to
148.6 um for ``out_data``), so a worker can hold part of a stub and none of
its access points. Two trials on the same database (``openroad`` on a copy
of the stage, 12 threads):

.. list-table::
   :header-rows: 1

   * - trial
     - nets routed again
     - result
   * - guides kept on every port net, wires kept
     - 2,827 changed and neighbouring nets, guides on 1,507 more
     - DRT-1231 on the same four pins
   * - every port net taken up and routed from its guides
     - 4,212 (1,385 port nets among them)
     - no DRT-1231; 16,643 markers after the first pass, 4,932 after the
       second (the route stage had left 1,153); setup -58.4 ps, hold
       -15.7 ps on the new wires (before: -14.7 and -8.8)

An ECO that adds or moves cells thus takes up most of the partition's
packet nets and needs as many passes as the route stage to come back to
its markers. The ECO stage (``flow/pipe/eco.tcl``) now changes only cell
flavours, as the top's has since quad-10: the kit's R, L and SL cells share
their layout but for the implant, so no wire moves, and
``scripts/apply_swaps.py`` applies the swaps to the routed database and
checks that no routed net changed. The stage runs three repairs in turn on
the route stage's extraction at SS and FF: the resizer's flavour moves for
setup, a faster flavour for each driver of a pin over its slew limit, and a
slower flavour for each cell on the 200 worst hold paths whose setup slack
stays over 20 ps. From its report (``6_eco.txt``)::

  before ECO: worst setup slack -14.7 ps, 1 endpoints; worst hold slack -8.8 ps, 20 endpoints; 13 slew violations
  ECO: 18 cells change flavour (1 for slew, 15 for hold, the rest for setup), 0 other changes left out
  after ECO: worst setup slack 6.1 ps, 0 endpoints; worst hold slack -7.1 ps, 10 endpoints; 7 slew violations
  swaps applied: 18, routed nets 47048 unchanged

The finish stage now reads the ECO's database, so the ECO is in the chain
to GDS. The worst hold path (``u_input.skid_fields[211]`` to
``u_stats.stage1_version[3]/SI``) runs through two R hold buffers from an L
register whose setup slack is under 20 ps, so no swap is left for it; its
capture clock pin sees 68.9 ps of slew at FF on the statistics loop's
stage 1 leaf. The stage was run twice on the same inputs and wrote the same
database byte for byte.

Where the partition's shorts lie
--------------------------------

The fifth pass placed 258 of the router's 361 shorts at the statistics
depth memory's pin edge. Read again against the macro's LEF, that is its
back: ``fakeregfile_128x64`` has its M4 pins on its west side (x 0), and
``u_stats.u_stat_depth`` is placed MY at x 29.214 um, so its pins face east
at x 37.574 um, and the shorts at x 29.314 um are wires against the M4
obstruction on its west side, which starts 0.1 um inside the outline. Of
the 361 shorts (``6_route_drc.rpt``), 152 are between signal nets on M6,
80 against a memory's M4 obstruction, 91 against the supply nets (76 on
M4) and 38 between signal nets on M4 and M5; 115 of the M6 shorts lie at
x 20 to 40 um, y 60 to 80 um.

That region lies under the packet-input stubs, which take every free M6
track from x 0 to 50 um. The routes of all 601 input nets drop from their
stubs between x 0 and 30 um (V5 cuts read from ``6_final.def``: 251 at x 0
to 5 um, 155, 190, 360, 348 in the next 5 um steps, 40 at 25 to 30 um, 1
beyond), and the memory's west edge stands at 29.2 um. The memory's read and
write nets cross it westward on M6 (``u_stats.depth_read_data[33]`` is
short to three nets at x 29.3 to 31.0 um, y 63.0 um), where the input
stubs leave no M6 track free, and meet the input nets' drops at its west
edge. The east side is the same at the count
memory (x 96.1 to 104.5 um), under the output stubs from x 98.6 um, whose
drops fall between x 120 and 148.6 um.

Top clock tree trial, run quad-14
---------------------------------

33 clock pins of the top saw more than 60 ps of slew at TT on quad-13, 28
of them the registers of ``u_node1.out_data`` behind the clock gate
``u_node1.u_out_gate``. On the tree stage's database, with placement
parasitics (TT, the partition's TT view), 23 pins were over, worst
87.7 ps at ``u_node1.out_data[60]``. The leaves of that gated clock are
long: ``clknet_4_6__leaf_clk_gated_23`` has 9 sinks from x 120.9 to
203.1 um with its driver at x 121.7 um, and
``clknet_4_7__leaf_clk_gated_23`` 10 sinks from x 121.7 to 199.7 um. The
node's 128 output registers follow their data along the spine.

The tree stage was run again on quad-13's placement with clusters of at
most 10 sinks within 20 um (20 within 40 in the stage). It gave the same
figures: 23 pins over 60 ps, worst 87.7 ps, setup +1.8 ps and hold
-18.2 ps (stage: +0.5 and -18.4 ps), so the clustering options do not
reach the leaves below the clock gates. Not kept.

Partition trials at the tree stage, runs pipe-19 to pipe-21
-----------------------------------------------------------

Three changes for the partition's next route were tried from synthesis to
the tree stage, each in a clone of its own with a build folder of its own
(trials, not committed). Figures from the tree stage's log
(``5_cts.log``), at SS for setup and at both corners for hold, against
pipe-16's tree stage (+8.3 ps, +6.1 ps, 7,342 um2, port registers within
31.7 ps of their mean at SS):

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup, hold (ps)
     - cell area (um2)
     - port register spread at SS (ps)
   * - pipe-19
     - packet inputs' minimum delay -20 ps (0 in the SDC)
     - +1.6, +6.0
     - 7,418
     - 28.8
   * - pipe-20
     - as pipe-19, the memory cluster at 0.49 of the width (0.45) and the
       clock rule at the default width with double spacing
     - -15.5, -13.4
     - 7,528
     - 42.1
   * - pipe-21
     - as pipe-20 with the clock rule unchanged
     - -15.5, -13.4
     - 7,528
     - 42.1

pipe-19 answers the top's hold miss on the packet inputs (-13.3 ps at FF on
quad-13): a -20 ps budget asks the partition to hold its inputs 20 ps
longer than its mean register clock, and the tree stage pads them for
6.7 ps of setup and 76 um2 (pipe-17's -50 ps, with -30 ps on the spine
outputs, cost 94 ps). The clock rule does not enter the tree stage's
estimates, so pipe-20 and pipe-21 give the same figures; the cluster's move
of 6 um east is what costs setup there. Its worst path
(``in_data[508]`` to ``u_input.stage_fields[595]``) runs through five hold
buffers into an input register 35 ps ahead of the mean, and the port
registers spread to 42.1 ps at SS. A cluster that leaves the input stubs'
drops more room needs the tree rebalanced too; the plan keeps the cluster
west of centre.

The whole chain in one command, runs pipe-18 and quad-15
--------------------------------------------------------

``make signoff`` ran on a clean clone of fc97ff8 whose ``build`` folder was
the one of this pass (partition stages current for that commit up to its
route). It ran the partition's ECO and finish stages (pipe-18), the top's
views, global route, route, ECO and finish stages on pipe-18's views
(quad-15; the top's placement and tree stage had been run at 93a7872 with
the same files), the whole sign-off run of each level with ``--record`` on
8 cores, and the project's checks. It took 111.7 minutes (from its
``time`` line) and ended with ``make: *** [Makefile:235: signoff] Error 1``
since two of the project's checks fail::

  telemetry_pipe passed
  telemetry_quad passed
  scan-flush-pipe passed
  scan-flush-quad passed
  four-state-pipe passed
  four-state-quad passed
  check-targets passed
  clock-report-pipe passed
  clock-report-quad passed
  flat-timing failed
  ir-sum passed
  test-top-connectivity passed
  top-connectivity failed
  test-scan-static passed
  scan-static passed

("passed" for a level means that its run ended without a failure outside
the pending list.) The top's run is held to 24 GB of address space per
process (``ulimit -v``). Its ``lvs`` check failed in place after 607 s::

  OPEN  lvs          5 of 6 items passed, 607 s
          error run: signoff itself failed (MemoryError((101039920,), dtype('int64')))

and the run went on to its end::

  SIGNOFF OPEN telemetry_quad (not signed off): 22 passed; open: routing, drc, lvs, slack, clocks, electrical, levels

It wrote its figures to ``runs/signoff.csv`` for the first time (17
figures), and the record row of the pending list was taken out, as the
command asked (``nothing fails under the pending row telemetry_quad:record``).
The same limit had been tried first on the lvs check alone at 16 GB
(``signoff run --only lvs -j 1``): the check failed with the same
MemoryError after 408 s at 15.0 GB resident.

The partition's run::

  SIGNOFF OPEN telemetry_pipe (not signed off): 21 passed; open: routing, drc, lvs, slack, clocks, electrical

Sign-off figures against the fifth pass:

.. list-table::
   :header-rows: 1

   * - item
     - pipe-16 / quad-13
     - pipe-18 / quad-15
   * - partition setup at SS
     - -14.7 ps, 1 endpoint
     - met
   * - partition hold at FF
     - -7.1 ps, 9 endpoints
     - -7.1 ps, 5 endpoints
   * - partition slew at FF
     - 13 pins, 323.4 ps
     - 7 pins, 321.2 ps
   * - partition routing, LVS, DRC, clock slew
     - 1,274; 25 shorts; 348 in 6 rules; 107.6 ps on 49 pins
     - the same (no wire moved)
   * - top output setup at SS
     - -13.4 ps, 5 endpoints
     - -13.4 ps, 5 endpoints
   * - top hold at FF
     - -13.3 ps, 117 endpoints
     - -12.4 ps, 109 endpoints (packet inputs -11.1 ps)
   * - top electrical, routing, DRC, clock slew
     - 53 slew pins, 2 capacitance; 2,587; 2,504 in 17 rules; 118.2 ps on 33 pins
     - the same
   * - top lvs
     - stopped by the kernel at a 26 GB memory group
     - MemoryError under the 24 GB limit; run ended
   * - flat timing, func
     - -31.1 setup (SS), -44.7 hold (SS), -30.0 hold (FF)
     - -31.1, -44.7, -27.9
   * - top connectivity
     - 108 short clusters, no open
     - 108 short clusters, no open

The top's router gave the same 2,638 markers and the same setup before its
ECO (-49.6 ps) as quad-13: the partition's views changed only by the ECO's
18 swaps. The worst flat hold at FF is now
``u_pipe0/u_stats.stage1_depth[4]`` (-27.9 ps), reached from
``tm0_qdepth[4]``.

Route of trial pipe-20
----------------------

pipe-20 went on through global route (no overflow, setup -18.9 ps, hold
+10.1 ps after its repair) and a route of six passes on 6 threads
(``-droute_end_iter 5``), beside ``make signoff``, to judge its two layout
changes by the router's markers at the same pass against pipe-16:

.. list-table::
   :header-rows: 1

   * - pass
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - pipe-16 (12 threads)
     - 25,088
     - 8,391
     - 7,589
     - 3,974
     - 3,404
     - 2,935
   * - pipe-20 (6 threads)
     - 22,432
     - 7,004
     - 6,726
     - 3,335
     - 2,739
     - 2,503

Of pipe-20's 2,503 markers (``6_route_drc.rpt``): 977 end-of-line
keep-outs, 672 shorts, 368 metal spacing, 286 cut spacing, 167 end-of-line
spacing, and no Rect Only marker at all; pipe-16 ended its twenty passes
with 348 Rect Only markers, every one on a clock net. The clock rule at the
default width with double spacing thus removes that class. The shorts
did not leave the input stubs' zone: 523 of the 672 lie west of x 50 um,
most of them at x 30 to 50 um, y 60 to 90 um, around the depth memory at
its new place (x 35.2 to 43.5 um), and another group at x 10 to 30 um, y 0
to 20 um. Moving the cluster by 6 um only moved the crowding with it. A
memory under the input stubs keeps it; moving the memory out of them (east
of x 50 um) runs against the plan's cluster west of centre with a cluster
75.3 um wide, and the stubs' length is set by the top's landing of 601
packet nets on its own M7 tracks. This is left for the next pass, together
with the -20 ps input budget of pipe-19 and the clock rule of pipe-20.
