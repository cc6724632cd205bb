First closure pass
==================

This pass took the misses of the first full pass (``first_full_pass.rst``)
one by one: the top's reset fan-out and gated-clock lateness, its missing
crossing entries, the partition's slew and hold margins, the routers'
unfinished passes and the partition's IR feed points. The top is run quad-7,
the partition run pipe-10. Threads: 8 for the routers, 4 for the top's
other stages; the two routers ran side by side for most of their time, so
their times are longer than alone.

Top, run quad-7
---------------

Built from synthesis with the RTL and scripts of dcb8c4a (committed while
it ran), on the views of the routed partition of run pipe-9
(its final database, kept aside): ``make route-quad`` and ``make
final-quad`` with ``PIPE_PLACED``, ``PIPE_TIMED`` and ``PIPE_TIMED_SPEF``
naming that database and its SPEF.

Diagnosis and fixes, from the sign-off reports of run quad-6:

- Setup -146.8 ps at SS: ``u_reset.core_reset_n``, one register at x 35 um,
  drove the synchronous resets of all four columns, so the path to
  ``u_column3.pipe_time_valid`` crossed 560 um (a 165 ps stage on one long
  wire). The synchronized reset now leaves ``quad_reset`` in five kept
  copies loaded from the same synchronizer stage, one for the top's own
  units and one for each column with its report node (commit 79c2025). The
  bench passes unchanged (16 of 16 items).
- Setup -107.4 ps on ``u_time.base_ns[1]`` to ``u_time.diff_far``: the
  column's clock gates were sinks of the register tree, so a gated register
  was clocked through the whole register tree, then the gate and its own
  branch: 0.860 ns against 0.607 ns for the free capture register. Each
  column's gates now hang from a root buffer of their own beside the
  register root (``clk_gates_<c>``), and the delay chain, if any, feeds
  both.
- The delay-chain nets were named like their buffers; they now take a
  ``_clk`` suffix, and the final stage stops on any net named like an
  instance instead of renaming it.
- The router makes four passes instead of one.

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS (ps)
     - hold (ps)
     - other
   * - placement, ideal clocks
     - -3.2, 2 endpoints (quad-6: -41.2, 88)
     - +24.2
     - 18,085 cells, SLVT 8.0%
   * - tree, after repair
     - -32.5, 5 endpoints
     - -38.9, 525 endpoints (packet inputs)
     - no delay chain (column shortfalls -13.4, 12.9, 3.5 and 5.5 ps, under
       the 15 ps threshold); 31, 5, 4 and 3 clock gates on the gate roots
   * - global route, repair at SS and FF
     - -118.0
     - -40.1
     - overflow 0
   * - detailed route, four passes, extracted
     - -78.7 (``u_pipe3`` to ``scan_out[12]`` in mode func)
     - -31.9 (``tm4_qdepth[9]`` into ``u_pipe4``)
     - markers 21,367, 7,821, 6,873 and 3,033 after the passes; 84 minutes
       beside the partition's router

The worst setup paths after routing are the scan ports in mode func
(``scan_in[12]`` to ``u_pipe3``, ``u_pipe3`` to ``scan_out[12]``), whose
150 ps budgets leave about 710 ps for the wire from the west edge to the
easternmost partitions, then ``u_time.base_ns[0]`` to ``u_time.diff_far``
(-54.5 ps). The worst hold paths are the packet inputs into the
partitions: the port budgets count from the mean arrival of the top's
registers (0.64 ns early at SS), which shares no credit for the common
trunk with the partition's clock pin, and the drawn packet nets take no
hold buffer at the top.

The ECO stage (``flow/quad/eco.tcl``, ``make eco-quad``) was run on the
routed database: before it, setup -78.7 ps and hold -26.8 ps with both
corners' parasitics read; it inserted 94 buffers against 79 slew and 12
capacitance misses, repaired setup and hold (161 cells in all, 755 nets to
route again), and its router then counted 425,317 markers at 20% of its
first pass and 897,059 at 50%, and stopped with a segmentation fault after
about 40 minutes. Its global route had rerouted 348 nets, but the detailed
router read 237,929 guides, as for every net of the top. The ECO's log
shows that its global route, started in a fresh session on the routed
database, counted only the 348 rerouted nets as demand (M2 usage 0.84%,
against 14.7% for the route stage's global route), and that the detailed
router then took up the guides that the route stage had left in the
database for every other net as well. What the router did with the wires
already there was not looked into further in this pass; the next attempt
is to keep guides on the changed nets only. The GDS is made from the route
stage, and the ECO stands apart from the chain.

Sign-off of the top
~~~~~~~~~~~~~~~~~~~

``signoff run signoff/telemetry_quad.toml --record -j 8 -D
pipe_build=FOLDER``, with FOLDER holding pipe-9's final layout. After 30
minutes the machine's memory limit stopped the sign-off's own process
(``Out of memory: Killed process ... (python3) ... anon-rss:35513324kB``),
with the partition's router of run pipe-10 beside it at 8.4 GB; the run
wrote no report and no record. What it had printed:

- passed: lock, size, design, structure, parasitics, corners, grid, equiv,
  placement, macros, crossings (each scheme listed; the ``static`` entry
  for the constant report bits is taken on its reason), bench, gatesim (24
  of 24 items, all eight partitions and 32 macros), rtl, power, coverage,
  mutants and ir; crossings, and the earlier rows for it, failed only
  because the pending row had nothing left under it;
- slack: setup at SS -86.2 ps on 26 endpoints (``scan_in[12]`` to the
  first scan flop of ``u_pipe3``, mode func), output setup -68.8 ps
  (``u_pipe3/scan_out[0]`` to ``scan_out[12]``), hold -22.2 ps at FF on 554
  endpoints (``tm4_qdepth[9]`` into ``u_pipe4``), -14.3 ps at SS and -13.5
  ps at TT (``tm4_ts[18]``);
- electrical: 139 pins over the 320 ps slew limit at SS, worst 586 ps at
  the SE pin of ``u_column3.u_req_gate.u_icg`` (the far end of a
  scan-enable branch of 72 loads on one BUFx24), 4 pins over the
  capacitance limit (25.2 fF against 23.04);
- routing: 2,953 violations, 2,929 of them in the spine channel (y 100 to
  116 um), among them 1,013 shorts (521 on M2, 302 on M4, 119 on M3) and
  1,081 end-of-line keep-outs;
- ir: VDD 0.52% and VSS 0.45% at the bumps (from the run's voltage maps);
- not finished: drc (16 of its 304 windows checked), lvs, clocks, sdc,
  constrained, exceptions, levels and record. The constraint audits of
  both modes had run for 55 minutes on one thread each when the run was
  stopped.

Own checks on quad-7 with pipe-9 (``make scan-flush-quad four-state-quad
clock-report-quad check-targets flat-timing``): every chain flushes with 0
errors (chains 32 to 34 of 2,346, 2,347 and 70 flops); no control output
is unknown after reset; the partition pins are at 460.0 to 477.9 ps and
the top's registers at 582.1 to 780.8 ps at SS (373.0 to 502.7 ps at FF);
the target check finds 3 signal shapes in the top's M6 bands (48 in
quad-6) and 24 in the partition's; flat timing:

.. code-block:: text

   FAIL flat func  SS  setup wns  -156.9 ps  tns   -1776.7 ps  hold wns   -15.8 ps  tns    -460.1 ps
   FAIL flat func  FF  setup wns    70.1 ps  tns       0.0 ps  hold wns   -47.7 ps  tns  -54459.9 ps
   pass flat shift SS  setup wns   551.4 ps  tns       0.0 ps  hold wns    27.1 ps  tns       0.0 ps
   FAIL flat shift FF  setup wns   666.0 ps  tns       0.0 ps  hold wns   -10.8 ps  tns    -473.1 ps

The flat worst setup path is ``scan_in[12]`` to
``u_pipe3/u_stats.u_reports.spare[23]``, the worst hold paths the packet
inputs (``tm4_qdepth[9]`` to ``u_pipe4/u_stats.stage1_depth[9]``).

Partition, run pipe-10
----------------------

From pipe-9's tree database, with the global route script and route
script of ab9b7d2: repair at global route with 15% slew and 10%
capacitance margins, 10 ps setup and 15 ps hold margins, and a router
bounded at 24 passes instead of one.

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS (ps)
     - hold (ps)
     - other
   * - global route, two repair rounds
     - +9.7 (pipe-9: +5.0)
     - +10.6 (pipe-9: +7.1)
     - overflow 0; 38 minutes (pipe-9: 12)
   * - detailed route
     -
     -
     - markers 26,493, 8,886, 8,250 and 4,826 after the first four passes;
       stopped in the fifth, after 3 hours 50 minutes beside the top's
       router and sign-off, to free the machine for the top's sign-off

The route stage had no database when it was stopped, so the partition's
final layout stays pipe-9's.

Partition IR feed points
------------------------

The landing list crossed every M7 strap of the top with every M6 pin row
of the partition, so 30 VSS points fell where the partition's VSS straps
are cut at the packet stub zones. ``flow/quad/landings.tcl`` now keeps a
point only where the pin lies under the strap (390 points, commit
ee9a6f6). A run of ir alone on pipe-9's database (``signoff run
signoff/telemetry_pipe.toml --only ir``) then analysed VSS for the first
time::

  fail drop/VSS: 1.5034 % (at most 0.8), 10.5 mV at clkload43 (69.849, 68.04)
  note: static, with ideal supplies: VDD at the 210 points of power.sources; VSS at the 180 points of power.sources

VDD stays at 0.76%. The drop map in 15 by 10 um tiles peaks at one tile
(10.5 mV against about 2 mV around it). There the M1 and M2 rails of the
rows between two stacked macros (x 38.7 to 70.5 um, y 64 to 68 um) have
no core M5 strap over them (a query of the database found none between x 60
and 76 um there; the macro grid's straps start at x 76), and reach the grid
only through one M3 and M4 stack at x 67.1 um.
The fix belongs to the partition's grid (core straps across the rows
between the macros, or no rows there), which needs a new partition run
from the grid stage.

The IR sum (``scripts/ir_sum.py`` on the reports of the two runs of ir
alone, the top's ``signoff run signoff/telemetry_quad.toml --only ir`` on
quad-7) fails on the partition's VSS share and passes the sums::

  top        VDD     0.516%   1.6%  pass
  top        VSS     0.451%   1.6%  pass
  partition  VDD     0.763%   0.8%  pass
  partition  VSS     1.503%   0.8%  FAIL
  VDD         1.279%        1.598%   3.0%  pass
  VSS         1.954%        2.443%   3.0%  pass

Memory of the top's sign-off
----------------------------

The kernel log shows every top run of the command that read LVS stopped by
the memory limit of this machine (48 GB), each time in the command's own
Python process::

  Out of memory: Killed process ... (python3) ... anon-rss:42724784kB   (quad-6's whole run, previous session)
  Out of memory: Killed process 10212 (python3) ... anon-rss:35513324kB (quad-7's whole run)
  Out of memory: Killed process 13373 (python3) ... anon-rss:43550960kB (--only clocks,sdc,constrained,exceptions,lvs,drc)
  Out of memory: Killed process 20088 (python3) ... anon-rss:41138068kB (--only lvs -j 2)

A sampler of the processes' resident memory every 30 s showed the lvs-only
run at 3.5 GB until 16:47 and then 11.2, 22.9, 32.5 and 35.9 GB a minute
apart; beside it ran only the DRC-only run of the same layout, whose
process stayed at 2.8 GB, and the constraint-only run at 0.7 GB. DRC and the clock and
constraint checks were therefore run by themselves (``--only drc`` and
``--only clocks,sdc,constrained,exceptions``, each with its own ``--out``).

The checks run by themselves on quad-7 with pipe-9's layout:

- ``--only clocks,sdc,constrained,exceptions`` (74 minutes): sdc,
  constrained and exceptions pass (12 exceptions over 276 endpoints);
  clocks misses the port-register spread at SS (74.4 ps against 44.4, on
  22 of 1,179 port registers, ``u_cfg_decoder.state[3]`` at 648 ps against
  a mean of 723 ps) and at TT (54.7 ps), and the clock-pin slew at TT on 20
  pins of the tod_clk tree (88 ps against 60);
- ``--only drc`` (88 minutes, 8 windows at a time): 3 of the 22 judged rules
  pass; 6,129 markers in the other 19 on the 304 of 1,518 windows that the
  check draws, led by ``M4.AUX.3`` (1,288), ``M4.W.3`` (1,055), ``M4.S.1``
  (1,004), ``M4.S.2`` (496), ``M5.AUX.3`` (401) and ``V5.S.1-2-3`` (389),
  most of them in the spine channel, the rest inside the partitions, whose
  first-pass routing the top's GDS holds. 301,742 markers lie in the 18
  rules that stock blocks break too and are not judged.
