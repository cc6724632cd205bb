Closing both levels: partition pipe-31, top quad-35
===================================================

This pass lays out the repaired RTL again with the mends of
``closing_repairs.rst`` in the flow's own stages, and splits the shift
budget of ``scan_en`` between the levels. Threads: 8 for the partition's
stages, 4 for the top's stages (12 for its router), 8 for each sign-off
run.

Scan enable in mode shift
-------------------------

Flat timing of quad-34 with pipe-28 missed setup in mode ``shift`` by
766.9 ps at SS on ``scan_en`` into ``u_pipe3``'s stage-3 clock gate. The
path read from that run's report: the port's 4,000 ps, then 43 buffers of
the top (``input71``, ``wire3201`` to ``load_slew3128``, 4.65 ns at SS)
and 14 of the partition (1.8 ns) before the gate's ``SE`` pin. The top's
repair had strung one net along its own scan flops and clock gates and
the eight partitions' pins, since no timing reached it: the top's flow
holds ``scan_en`` at 0, and the partitions' views, written in mode
``func``, had no arc for the pin, so the top's own sign-off in mode
``shift`` had no endpoint there either.

Three changes (f42673b):

- The partition's views are written with the case analysis of mode
  ``func`` moved from the ``scan_en`` port to the scan flops' ``SE`` pins,
  so that the view carries ``scan_en``'s setup and hold into the
  partition's clock gates, as the partition's own mode ``shift`` times
  them, and every other arc is that of mode ``func``. Written from
  pipe-28's final database at SS, the view is the same as before but for
  the ``scan_en`` pin, which has a setup arc of 1,686 ps (rise) and
  1,727 ps (fall) and a hold arc of -353 and -365 ps. With the case at the
  port lifted and the ``SE`` pins left free, the hold arc was +208 ps: it
  then counted the scan flops' ``SE`` pins, which neither mode times. The
  top's hand-off view is written the same way.
- The partition's input delay on ``scan_en`` in mode ``shift`` is
  6,000 ps: the port's 4,000 ps and 2,000 ps for the top's tree
  (``doc/constraints.rst``).
- The top's placement stage moves the eight partitions' ``scan_en`` pins to
  a net of their own, driven from the port buffer through one buffer, ahead
  of ``repair_design``.

A trial of the top's flow of f42673b on pipe-28's views, in a build
folder of its own and stopped after global route, gave the partitions'
pins a tree of five buffers along the spine. Timed in an OpenROAD session
of its own under the top's shift constraints at SS with the new SS view,
``scan_en`` reached them 0.69 ns after the port, with +3,189 ps of setup
slack against the views' arc on the tree stage's database and +3,176 ps on
the global route's (placement estimates both); the top's own clock gates
kept +2,278 ps (``u_column3.u_rsp_gate``). The
global route otherwise came out as quad-34's: setup -20.7 ps, hold
+7.9 ps, 3,889 hold buffers (quad-34: -22.7 ps, +5.6 ps, 3,854).

Partition flow
--------------

The flow of 3378fc7 holds the three mends of trial pipe-29 (macro clock
buffers on the core's strap pairs, slow clock leaves split in the tree
stage, the scan-enable case lifted for the global route stage's
``repair_design``) and a change to the global route stage's last round.
That round repaired setup only, and its route took hold down again
(pipe-28: +3.9 ps at global route, -1.7 ps in the sign-off; pipe-29:
-2.0 ps at global route). It now runs where setup misses or hold is under
10 ps, and repairs hold to 15 ps after setup.

Run pipe-31 starts from pipe-29's tree stage, whose database was built
from pipe-28's placement by the same scripts (their hashes equal those of
3378fc7) and was copied into the build folder with its stamp rewritten.

Its global route (2,060 s) had no overflow; after the second round setup
was -53.9 ps and hold -2.0 ps, and the last round ended at -23.3 ps of
setup (tns -28.6 ps) and +10.7 ps of hold at SS and FF, with no clock pin
over 60 ps on the global route's parasitics (worst 57.5 ps, the bytes
memory's read clock; pipe-28: 109.6 ps). The detailed router's markers by
pass::

  22606. 6583. 6422. 3659. 3205. 3043. 2925. 2775. 2705. 2628. 962. 715.
  639. 608. 607. 592. 579. 1096. 575. 520. 395. 364. 342. 323. 305. 583.
  12. 12. 10. 10. 10. 10. 8. 8. 8. 6. 6. 6. ... 6.

From pass 36 to pass 52 six markers stayed (M2: one end-of-line and three
end-of-line keep-out; M3: two spacing), while a pass took from 6 seconds to
26 minutes. The router had run 4.4 hours, the last 80 minutes at the
lowest priority beside the top's stages and sign-off, and pass 52 was
still running after 80 minutes when the run was stopped so that the top's
sign-off below could finish; it left no
routed database, since the router writes its database and its marker
report only at its end, so the markers' places were not read. pipe-28, from the same placement with the
tree and global route of 3219b84, had routed to 0 markers in 30 passes
(111.4 minutes), and pipe-30, whose ECO stage routed the whole block again
with the macro clock buffers on the strap pairs, in 32. Whether the
leaves split at the tree stage, the hold buffers of the last round or the
buffers under the strap pairs hold the six is open.

pipe-28 therefore stays the partition of record, and the top below is
built on its views.

Top run quad-35 (flow of c359a0f on pipe-28's views)
----------------------------------------------------

The top was laid out in a build folder of its own with the partition's
views from pipe-28's final database, parasitics and GDS, and moved into the
project's build folder for its sign-off (``-D pipe_build`` naming pipe-28's
folder). Its first run stopped in the final stage, whose check found a net
and an instance both named ``scan_en_partitions``; the buffer was renamed
(c359a0f) and the top ran again from placement, with the same figures at
every stage. Stages and figures of the flow:

- placement (168 s): the eight partitions' ``scan_en`` pins on a net of
  their own from ``input71``, the port buffer; setup +0.6 ps.
- tree (151 s): setup +10.1 ps, hold +9.9 ps, the 1,195 port registers
  of ``clk`` within 22.2 ps, clock-pin slew 38.2 ps at most.
- global route (495 s): no overflow, setup -20.7 ps, hold +7.9 ps,
  3,889 hold buffers.
- detailed route (2,066 s on 12 threads, beside the partition's router
  at the lowest priority): 0 markers; setup -24.4 ps (tns -165.0 ps), hold
  +3.3 ps.
- ECO: 81 cells change flavour (29 clock buffers below late port
  registers' gates, 4 for slew, 7 for hold, the rest for setup); setup
  +5.0 ps and hold +1.6 ps in the stage's own reading.

Its layout is in ``doc/images/telemetry_quad_route.png``.

Sign-off of quad-35 (``signoff run signoff/telemetry_quad.toml -j 8
--record -D pipe_build=FOLDER``, pipe-28's folder; 24 GB of address space
a process)::

  PASS  slack        30 of 30 items passed, 610 s
  PASS  ir           2 of 2 items passed, 1151 s
  PASS  lvs          7 of 7 items passed, 1206 s
  PASS  routing      6 of 6 items passed, 1710 s
  PASS  clocks       16 of 16 items passed, 2735 s
  PASS  drc          3 of 3 items passed, 3302 s
  SIGNOFF OPEN telemetry_quad (not signed off): 28 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults, record

Slack at the sign-off's corners (worst of each mode and corner, from its
timing reports): setup +5.5, +99.1 and +143.1 ps in mode func at SS, TT and
FF, +628.8 ps in mode shift at SS; hold +19.8, +11.7 and +1.6 ps at SS, TT
and FF in both modes (quad-34: setup +6.3 ps, hold +7.0 ps at FF).
``scan_en`` into the partitions' pins has +3,266.7 ps of setup at SS in
mode shift, now that the views carry its arc.

Project checks on quad-35 with pipe-28 (``PIPE`` naming pipe-28's folder):

- ``make flat-timing``::

    FAIL flat func  SS  setup wns    -3.0 ps  tns      -7.4 ps  hold wns    15.8 ps  tns       0.0 ps
    FAIL flat func  FF  setup wns   136.4 ps  tns       0.0 ps  hold wns    -6.8 ps  tns     -90.3 ps
    pass flat shift SS  setup wns   628.8 ps  tns       0.0 ps  hold wns    15.8 ps  tns       0.0 ps
    FAIL flat shift FF  setup wns   735.6 ps  tns       0.0 ps  hold wns    -6.8 ps  tns     -90.3 ps

  Mode shift's setup miss of quad-34 (-766.9 ps) is gone; the worst
  ``scan_en`` endpoint is now the top's own ``u_column3.u_rsp_gate`` at
  +1,424.3 ps. The setup miss in mode func runs from ``u_pipe0``'s
  ``u_stats.u_reports.rpt_valid`` through four gates of the top into
  ``u_pipe4``'s ``rpt_ready`` and, behind two of ``u_pipe4``'s hold
  buffers, its report spare gate's ``ENA`` (-3.0 ps); the top's own
  sign-off times this path through the views and passes. The packet inputs
  of ``u_pipe5``, ``u_pipe1``, ``u_pipe7`` and ``u_pipe3`` miss by 0.3 to
  1.8 ps (quad-34: -1.4 ps). The hold misses at FF are on quad-34's paths: the
  ``mac*_ready`` ports through the top's port buffers into the partitions'
  ``u_output.out_sop`` and ``out_eop`` (``u_pipe2``'s ``out_sop`` -6.76 ps,
  ``u_pipe4``'s -6.59 ps).
- ``check-targets``, ``clock-report-quad``, ``top-connectivity`` and
  ``bist-gls-quad`` pass; ``scan-flush-quad`` flushes every chain
  (chains 32 and 33 of 2,358 and 2,359 flops, chain 34 of 70, and the
  partitions') and ``four-state-quad`` passes.
- ``make ir-sum``: 1.92% VDD and 2.18% VSS at 1.25 times peak against 3%,
  failing only on the partition's share (pipe-28: 0.81% and 0.83% against
  0.8%); the top reads 0.72% and 0.91% at peak against its 1.6%.

The sign-off's other figures: port registers' spread 42.1 ps at SS
(against 44.4), clock-pin slew 28.1 ps at most, DRC in 3,302 s.

The top's hand-off view script (``flow/views/quad_abstract.tcl``, changed
in f42673b) was run once on quad-35 at SS outside ``make views``: it ended
without error and its ``scan_en`` pin has a setup arc of 3,604 ps (rise)
and 3,668 ps (fall) and a hold arc of -177 and -180 ps.

In a later session, on the same databases (``PIPE`` or ``PIPE_NETLIST``
naming pipe-28's folder):

- ``make scan-static``: ``pass scan static: telemetry_pipe, 8968 scan
  flops with SE at 0, 4 scan_in and 4 scan_out ports`` and ``pass scan
  static: telemetry_quad, 4787 scan flops with SE at 0, 35 scan_in and 35
  scan_out ports``.
- ``make bist-fault-gls``: the march test on the final netlists finds both
  faults in their own macros (``MEMORY TEST PASS (quad, fault
  u_pipe3.u_stat_bytes)`` and ``(quad, fault u_pipe6.u_profile)``, 10
  tests on 8 partitions each).

- A probe of the flat hold misses on ``mac*_ready``, outside the
  project's checks: the flat timing script's setup in OpenSTA, then
  ``report_checks`` from the eight ports at SS and FF, before and after
  ``replace_cell`` of their port buffers (``BUFx4_ASAP7_75t_SL``) and the
  parasitics read again. Worst hold at FF: -6.76 ps as built, -2.39 ps
  with ``BUFx4_ASAP7_75t_R``, -5.68 ps with ``BUFx2_ASAP7_75t_R``; worst
  setup at SS on these paths +95.5 ps as built and +81.6 ps with the R
  flavour. The top's packet nets are held from its repairs, so no hold
  buffer can stand between the port buffer and the partition's pin; the
  mend left is the partition's budget on ``out_ready`` (-15 ps, as on the
  packet inputs), which needs the partition's tree, global route and
  route again, and is not made.

Not run on quad-35: ``views`` (the hand-off views at every corner and
their read-back) and a clean-clone ``make signoff``.

Run pipe-32 (flow of 365f506 from pipe-31's global route)
---------------------------------------------------------

The route stage of 365f506 ends the router at its 36th pass, writes its
markers every 4 passes and hands what it leaves to a marker step, which
moved the cells within 0.5 um of each marker (and the cells that it names)
four sites away, legalised them with every other cell held, took up their
nets and the marker's (the packet nets kept their wires) and routed them
again in the same session, for up to three rounds of 20 passes. It ran
from pipe-31's global route, whose stamp was the build folder's, on 12
threads.

The router's markers by pass were those of pipe-31 (on 8 threads) at every
one of its 37 passes, and its first 9 passes took 59 minutes against 61.
The reports at passes 28 to 36 place the six that stay: two M3 spacing
markers between VSS and nets ``net6018`` and ``net7015`` at x 19.677 to
19.692 um, y 1.60 and 3.26 um, and four M2 end-of-line markers on
``net3574`` at ``u_stats.u_reports.rpt_data[64]`` (x 18.35, y 1.76 um).
Both places are in the south-west corner beside the core's VDD strap at x
19.38 to 19.50 um and its VSS pair, among the packet inputs' hold buffers,
``u_input.skid_fields`` and ``u_stats.u_reports.rpt_data`` registers: 397
cells, 173 of them hold buffers, reach into x 15 to 24 um, y 0 to 6 um on
pipe-31's global route, against 395 and 170 on pipe-28's, which routed
clean (15,220 and 15,052 hold buffers in the whole partition).

The marker step's first round moved 35 cells (9, 13 and 13 at the three
places) and took up 80 nets; the router's passes then read::

  1604. 540. 457. 312. 284. 240. 162. 161. 157. 155. 145. 139. 136. 89.
  89. 89. 48. 48. 33. 22. 20.

so the round ended with 20 markers where it began with 6. The second
round was stopped after 1 hour 50 minutes of the step, with no routed
database written. The same step run alone on the router's database
(``6_route_dr.odb``) in a session of its own, with 1.5 um of reach and
moves of 8 sites (115 cells, 213 nets), stopped on DRT-1231 on
``out_data[378]``, ``[180]`` and ``[294]`` in turn, taking up 70, 87 and
85 packet nets, and its fourth start ended its first pass with 4,195
markers and stopped on DRT-0206 (``checkConnectivity error``). A trial of
the step on pipe-28's routed database with one made-up marker, in a
session of its own on 3 threads, stopped on DRT-1231 three times and was
ended after 50 minutes.

The marker step was taken out of the flow again (bffadd7); the router
still ends at pass 36. pipe-28 stays the partition of record and quad-35
the top of record. What holds the six markers is a corner filled to the
rows with hold buffers beside the strap pair's stacks; ways to lighten it
(the kit's delay cells, which the ``*xp*`` rule of ``set_dont_use`` keeps
from the hold repair, or a lower placement density at the packet inputs)
are not tried.

Trial pipe-33: the kit's delay cells for the hold repair
--------------------------------------------------------

The six markers of pipe-31 and pipe-32 stand among hold buffers: the
partition's global route holds 15,220 of them (``BUFx2_ASAP7_75t_R``) in
50,725 instances. The kit's delay cells ``HB1xp67`` to ``HB4xp67`` give
more delay per cell, but the ``*xp*_ASAP7*`` rule of ``set_dont_use``
keeps them from every repair. The trial lifts that rule for the
``HB*xp67`` cells around each ``repair_timing -hold`` of the tree and
global route stages and nowhere else (``runs/patches/pipe-33.patch`` on
c1dfd14), from the placement of pipe-28 and pipe-31, in a build folder of
its own on 8 threads, and stops after global route.

- Tree stage (231 s): the same clock leaves split as in pipe-31's tree
  stage; the hold repair took ``HB4xp67_ASAP7_75t_R`` and ended at
  -30.8 ps of hold with 8.8% more area (pipe-31's tree stage: -13.4 ps,
  10.8%); the stage's report: setup -12.6 ps, hold -31.4 ps (pipe-31's:
  +1.6 ps, -13.2 ps).
- Global route (836 s against pipe-31's 2,060 s): no overflow; after the
  second round setup -0.6 ps and hold -0.1 ps; the last round ended at
  0.0 ps of setup and -0.1 ps of hold (``u_stats.stage1_ingress[25]``,
  RSZ-0064, no buffer added), against pipe-31's -23.3 ps and +10.7 ps.
- Cells: 44,317 instances, 8,717 ``HB4xp67_ASAP7_75t_R`` and 10
  ``BUFx2_ASAP7_75t_R`` (8,786 cells named as hold buffers); in the
  south-west window of the markers (cells reaching into x 15 to 24 um, y 0
  to 6 um) 326 cells, 108 of them hold buffers, against 397 and 173.
- Clock-pin slew at SS on the global route: 115.1 ps at
  ``u_stats.stage1_random[15]``, 3 pins over 60 ps (pipe-31: 57.5 ps at
  most), the register on which pipe-28 missed at TT. Its leaf
  (``clknet_4_15_0_u_stats.stage1_clk_split0``) is the same in both
  global routes: a ``BUFx12`` at (91.5, 83.7) um driving ``stage1_random``
  11, 12 and 14 beside it and 15 at (65.0, 64.3) um, 26 um west and 19 um
  south. Its global route differs: here 73 guides on M1 to M3 (74 um of
  M2, 93 um of M3), on pipe-31's 25 guides, mostly M5 and M6 (19 and
  17 um), though the flow routes clock nets on M4 to M6. Why the global
  router took the lower layers for this clock net in the trial was not
  found.

Not run: its detailed route, ECO stages and sign-off. The patch is not in
the flow: the trial trades the crowding for a hold miss of 0.1 ps and a
slow clock leaf at the global route, and its detailed route (about two
hours) was not started.
