Release 1.0: make signoff on a clean clone
==========================================

Release commit: 414ea0b (tag ``v1.0``). One ``make signoff`` on a fresh
``git clone`` of that commit, from an empty build folder, rebuilt both
levels from the RTL (partition run pipe-23, top run quad-27 on pipe-23's
views), wrote the hand-off views, ran ``signoff run --record`` on each level
and then the project's own checks. Then ``signoff run --release`` ran on each
level, each in its own output folder. Threads: 8 for the partition's stages
and router, 4 for the top's stages and 12 for its router, 8 for each
sign-off run.

Wall time
---------

::

  start 2026-12-23 13:04:10
  make signoff rc=2
  end 2026-12-23 15:49:45
  wall 9935 s

2 hours 45.6 minutes for the whole run, of which the partition's detailed
route took 3,647 s (61 minutes, 0 violations) and the top's 926 s. The
partition's ECO took 9 flavour swaps, and its stage with new cells found
nothing to mend (39 s). The top's sign-off ran beside the partition's and
the project's own checks.

Verdicts
--------

::

  SIGNOFF OPEN telemetry_pipe (not signed off): 27 passed; open: clocks; not applicable:
    frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF FAIL telemetry_quad (not signed off): 20 passed; failed: grid, ir; open: routing,
    drc, lvs, slack, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt,
    faults, record

  signoff run --release:
  SIGNOFF FAIL telemetry_pipe (not signed off): 28 passed; failed: clocks
  SIGNOFF FAIL telemetry_quad (not signed off): 20 passed; failed: grid, routing, ir, drc,
    lvs, slack, clocks, electrical, levels, record

  project checks (build/signoff-results):
  passed: scan-flush-pipe, scan-flush-quad, four-state-pipe, four-state-quad, check-targets,
    clock-report-pipe, clock-report-quad, test-top-connectivity, test-scan-static,
    scan-static, bist-gls, bist-fault-rtl, bist-fault-gls, test-bist-check
  failed: flat-timing, ir-sum, top-connectivity

Neither level is signed off.

Partition (pipe-23)
-------------------

Every check but clocks passes: setup +12.5 ps at SS, hold +0.4 ps at SS and
+3.1 ps at FF, routing, LVS and DRC clean, IR VDD 0.71% and VSS 0.74%
(limit 0.8%), 40.35 mW at TT (estimate: the macros have no power model),
coverage 99.5% of lines and 99.6% of branches, mutants 29 of 30 and 20 of
20. Open: clock-pin slew at TT 83.4 ps on 9 of 8,881 pins, on two leaves
(stage 3's beat clock, u_output). Port registers 20.7 ps from their mean
at SS. The partition's stages reproduced run pipe-22 up to the route, as
their scripts were unchanged, and the ECO's new hold candidates made the
hold pass.

Top (quad-27)
-------------

- Slack: setup passes at SS (the decoder's late clock of quad-25 is gone,
  and hold repair took 43 buffers, not 501); hold -6.4 ps at FF on 6
  endpoints, ``cfg_in_data[0]`` to ``u_cfg_decoder.word_data[0]``.
- Clocks: clock-pin slew passes; port registers 74.0 ps from their mean at
  SS (``u_export_packer.g_read_copy[8].copy`` at 738 ps against 664),
  where the tree stage had read 40.8 ps.
- Routing, DRC, LVS: 15 router markers, 10 DRC markers in 3 rules and 4
  LVS shorts, all in 2.5 um of the spine beside column 0's tap, where the
  tap, both column roots and the heads of the delay chains stand on one
  spot; 11 M5 corner spacings between port-buffer stacks at the south
  edge. quad-25 had 111 markers, 154 DRC markers and 5 shorts.
- Electrical: slew at SS over 320 ps on 26 pins, worst 391.6 ps.
- Grid and IR: one M9 VDD strap at x 678.2 um had no via to M8, since the
  VDD M8 straps end at 675.4 um and the grid stage took both nets' M8
  extent, so VDD was not in one piece and the IR check could not run. The
  stage now checks each strap against its own net (commit 2314b04, not in
  the release).
- Levels: the two levels' runs went side by side, and the top's levels
  check found no finished run of the partition. ``make signoff`` now runs
  the partition's first (commit e599d8d, not in the release).
- The project's checks: flat timing fails in mode func, -19.8 ps setup at
  SS on 11 endpoints (``tm7_data[510]`` through its port buffer and three
  of the partition's hold buffers to ``u_pipe7/u_input.stage_fields[597]``)
  and -17.1 ps hold at FF on 11 (``cfg_in_data[0]`` into the decoder); mode
  shift passes. The IR sum found no top report, as it ran beside the top's
  run. The connectivity check could not read the top's DEF ("net VDD
  appears twice"), since the port buffers' supply pins were tied as plain
  connections; commit c539556 ties them as special ones (not in the
  release). The scan flush, four-state, target, clock and scan-port checks
  pass, and the memory test passes on RTL and on both final netlists, 10
  tests over the 8 partitions, with a stuck bit and an aliased word each
  clearing only their macro's pass bit.

Figures from the release
------------------------

::

  make check-targets:    quad slvt 6205 of 37885 cells, 16.4%; block slvt 18181 of 409941, 4.4%
                         channels 11.520 um, 19 M6 bands with no shape, M8 and M9 power only
  clock report, partition at SS: registers 8881, 226.6 to 296.7 ps, mean 261.1;
                         port registers 2204, within 23.8 ps of their mean
  scan: partition chains of 2220 and 2221 flops; top chains 32 to 34 of 2354, 2355 and 70
  four-state: 6 control outputs of the partition, 39 of the top, 0 unknown over 64 cycles

The layout pictures ``doc/images/telemetry_pipe_route.png`` and
``doc/images/telemetry_quad_route.png`` were drawn from this run's final
databases (``scripts/layout_png.py``). ``runs/signoff.csv`` holds the
figures that the two ``--record`` runs wrote.

What was not done in the release: the IR maps and the bump picture were not
redrawn from its databases, and the views' figures in the integration notes
still come from runs pipe-18 and quad-15.
