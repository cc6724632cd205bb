Run history before release 1.0
==============================

This record keeps the status narrative and the table of targets that the
README carried before release 1.0, as they stood at commit 208eb47. The
figures are those of the runs named in each line (pipe-18 and quad-15
unless another run is named); later runs are in the runs table
(``runs.rst``) and the records beside it.

Status at commit 208eb47
------------------------

Status: not signed off. Latest runs (``runs/graded_stubs.rst``, ``runs/seventh_closure_pass.rst``): the partition rebuilt with packet stubs graded to their landings (run pipe-22, commit e3658d1) routes to 0 violations and its whole sign-off run ends SIGNOFF OPEN with 26 checks passing; open are hold -0.7 ps at FF on 1 endpoint and clock-pin slew at TT 83.4 ps on 9 pins. The top on the new 28 um spine with port buffers (run quad-25, on pipe-22's views) reached GDS with 111 router markers, setup +10.8 ps and hold -58.4 ps on 269 endpoints in the flow's own timing; its whole sign-off run, flat timing and connectivity were not run on it, so the top's rows below and in ``signoff/pending`` still give run quad-15. The text and table below describe runs pipe-18 and quad-15.

 The RTL is frozen at commit a5ecb3e. After it,
an RTL change needs a reason from a report, a review or a failing test,
named in its commit; the changes since are 79c2025 (five copies of the
synchronized core reset, for the top's setup miss of 146.8 ps in run
quad-6's sign-off timing), fd83020 (the response data gate of the
configuration decoder no longer takes ``cfg_out_ready`` in its enable, for
a miss of 45.2 ps at the top's global route) and d32b642 (the time unit's
sample and base registers on the free clock with a carry-free far test,
16 copies of the export packer's read slot, the decoder's word gate opened
on every accepted word, for quad-10's sign-off misses of -54.2 ps on
``u_time.diff_far`` and -31.0 ps on ``exp_data``).

``make signoff`` ran from start to end in one command on a clean clone of
commit fc97ff8 (``runs/sixth_closure_pass.rst``): it took the partition
from the routed database of run pipe-16 (whose stages were current for
that commit) through its ECO and finish stages (run pipe-18), built the
top from placement to GDS on pipe-18's views (run quad-15), ran the whole
sign-off of each level with ``--record`` (``runs/signoff.csv``) and then the
project's own checks. Both levels were last built from an empty build
folder with the flow of commit 145371e (runs pipe-16 and quad-13). The
partition's ECO stage now changes only cell flavours and is in the chain
to GDS: on this partition an ECO that adds cells takes up most packet nets
in the router (DRT-1231 on the 50 um packet stubs otherwise).

The partition's whole run on pipe-18 ends SIGNOFF OPEN with 21 checks
passing, among them bench, coverage, mutants, gate-level simulation,
equivalence, power and IR (VDD 0.77% against 0.8%). Setup passes. Open:
hold -7.1 ps at FF on five endpoints, slew at FF 1.2 ps over on 7 pins,
1,274 routing violations, 25 shorts in LVS and 348 DRC violations in 6
rules, most of them width multiples on the clock nets' double-width rule,
and 49 clock pins of the statistics loop's stage 2 leaf over the slew
limit at TT (107.6 ps against 60). Most of the shorts lie under the
packet-input stubs, at the west side of the statistics depth memory.

The top's whole run on quad-15 ends SIGNOFF OPEN with 22 checks passing,
among them gate-level simulation with all eight partitions and 32 macros,
bench, coverage, mutants, equivalence, power and IR. Open: output setup
-13.4 ps on 5 ``exp_data`` outputs; hold -12.4 ps at FF on 109 endpoints,
90 of them the traffic manager's inputs into the partitions (worst
-11.1 ps) and 11 partition report data into the spine node ``u_node1``;
slew over the limit on 53 pins at SS and capacitance on 2; the 8,992
packet-bus ports that meet partition pins with no buffer fail
``port_buffers``; 2,587 routing violations, all but one in the spine; 2,504
DRC markers in 17 rules; 33 clock pins over the slew limit at TT; and the
partition's open checks (``levels``). The command's ``lvs`` check cannot run on
the top on this machine: ``make signoff`` holds the top's run to 24 GB of
address space per process, so the check fails in place with a
MemoryError and the rest of the run ends and writes its record; that row
is a ``tool:`` row, and the project's connectivity check stands in for it
(``make top-connectivity``), which finds no open and 108 short clusters,
all in the spine beside column 0. Flat timing across both levels (quad-15
with pipe-18): func -31.1 ps setup at SS (``exp_data[316]``), hold -44.7 ps
at SS and -27.9 ps at FF, the hold misses on the packet inputs into the
partitions' first registers; mode shift misses hold at FF by 6.0 ps. The
run took 111.7 minutes and ended with two of the project's checks failing
(flat timing and the top's connectivity); the scan flush, four-state,
target, clock, IR-sum and scan-port checks pass.
Every open item is in ``signoff/pending`` with its figure.

Targets and results at commit 208eb47
-------------------------------------

The table is kept as it was written, in Markdown form::


  | target | specification | measured | run |
  |---|---|---|---|
  | clock, partition | 888.8 ps (1.125 GHz) at SS, 0.63 V, 100 C | sign-off: setup met (+6.1 ps at the ECO), hold -7.1 ps at FF (5 endpoints), after twenty routing passes and an ECO of 18 flavour swaps; pipe-16 before the ECO: -14.7 and -7.1 ps | pipe-18, whole run in `make signoff`; open |
  | clock, top | 888.8 ps at SS | sign-off: register setup met; output setup -13.4 ps (5 `exp_data`); hold -12.4 ps at FF (109 endpoints: 90 the traffic manager's inputs into the partitions, worst -11.1 ps, and 11 partition report data into `u_node1`); views of pipe-18 | quad-15, whole run in `make signoff`; open |
  | throughput | 576 Gb/s per pipeline (one beat per cycle) | 576.00 Gb/s | bench run `workload`; sign-off bench of the whole runs of pipe-18 and quad-15, commit fc97ff8 |
  | first-beat latency | at most 11 cycles | 9 idle, 10 with every packet overflowing | bench runs `workload`, `insert`, commit a5ecb3e; asserted in every run of CI on fd83020 |
  | partition size | about 26,000 cells | 30,351 at synthesis (`MD_MAX_BYTES` 16) | `runs/pipe_sizing.rst`, commit a5ecb3e |
  | top size | about 14,000 cells | 14,862 at synthesis | quad-13, commit 145371e |
  | starting utilization | 48% in partitions | 47.91% | pipe-16, `make check-targets` |
  | port register spread | 5% of the period or 30 ps | partition 32.1 ps at SS, top 27.7 ps at SS (sign-off `clocks`, both within the limit) | pipe-18, quad-15, whole runs in `make signoff` |
  | four-state after reset | no control output unknown | partition and top: 0 unknown (6 control outputs of the partition, 39 of the top, over 64 cycles) | pipe-18, quad-15, `make signoff` |
  | top clock tree | trunk and H-tree to the partitions, registers at the partitions' latency | partition clock pins 415.8 to 432.3 ps at SS (265.2 to 276.5 at FF), partition registers 271.4 ps behind them on average at SS; top registers 614.0 to 771.9 ps, mean 681.7 ps; port registers within 40.0 ps of their mean | quad-15, pipe-18, `make signoff` (clock reports) |
  | SLVT share | at most 28% of cells | 3.5% of the routed partition, 6.2% of the routed top after its ECO, 3.6% of the whole block; every other target of `make check-targets` passes too (channels 11.52 um, no metal in the M6 bands, M8 and M9 power only) | pipe-18, quad-15, `make signoff` (check-targets) |
  | partition power | | 40.46 mW at TT (estimate: the macros have no power model) | pipe-18, whole run in `make signoff` |
  | setup and hold at SS and FF, routed | no violation | partition and top: see clock; flat across both levels, mode func: -31.1 ps setup at SS (`exp_data[316]`), hold -44.7 ps at SS and -27.9 ps at FF (the traffic manager's inputs into the partitions' first registers, worst `u_pipe0/u_stats.stage1_depth[4]`) | pipe-18, quad-15, `make signoff` (flat timing); open |
  | static IR drop | 3% per rail at 1.25 times peak (1.6% top, 0.8% partition at peak) | top, fed at its bumps only: VDD 0.55%, VSS 0.55%; partition, fed at the top's V6 landings: VDD 0.77%, VSS 0.77%; both pass, and the sums at 1.25 times peak are VDD 1.65%, VSS 1.66%. Estimates: the macros have no power model | quad-15, pipe-18, sign-off ir and `make ir-sum` in `make signoff` |
  | DRC, LVS | no error beyond a stock block's | partition: 25 shorts in LVS and 348 DRC violations in 6 rules after twenty routing passes (pipe-16 and pipe-18; pipe-15 after four: 231 and 544); top DRC: 2,504 markers in 17 rules on the windows the check draws (quad-13 and quad-15; quad-7: 6,129 in 19); top LVS: the command's check outgrows the machine's memory (a `tool:` row: under the 24 GB limit that `make signoff` sets it fails in place with a MemoryError, quad-15); the project's connectivity check in its place finds no open and 108 short clusters | pipe-18, quad-15, whole runs in `make signoff`; open |
  | gate-level simulation | bench runs on the final netlist, BIST over every macro | sign-off: every run passes on the partition's netlist in the top's RTL and on the top's netlist with the partitions' RTL; `make bist-gls`: the `bist` run passes on the top's netlist with the partition's netlist in all eight places, 10 tests over the 32 macros with every pass bit set, each test in an idle partition 1,410 cycles as specified, and a stuck bit and an aliased word clear exactly their macro's pass bit in RTL and on the netlists | sign-off: pipe-18, quad-15, whole runs in `make signoff`; memory test: the final netlists of pipe-18 and quad-15, by the memory test targets alone (`runs/bist_gate_level.rst`) |
  | scan | every flop in a chain, flushed on the final netlists | partition: 4 chains of 2,220 and 2,221 flops; top: chains 32 to 34 (2,354, 2,355 and 70) with the partitions' 32; every chain flushes with 0 errors | pipe-18, quad-15, `make signoff` (scan-flush-pipe, scan-flush-quad) |
  | coverage | 90% of lines and branches | top 100.0% lines and 99.5% branches; partition 99.5% and 99.6% | pipe-18, quad-15, whole runs in `make signoff` |
  | mutants | 85% of 30, 70% of 20 in control | top 30 of 30 and 19 of 20 (a9ceaac); partition passes, one survivor in the whole draw (29 of 30) | a9ceaac; pipe-18 and quad-15 whole runs in `make signoff` |

  Commits behind the runs: pipe-18 and quad-15 were built by `make signoff` on a clean clone of fc97ff8 (pipe-18 from pipe-16's routed database, current for that commit), and their sign-off runs and the project's checks read that commit's configuration and scripts. pipe-16 and quad-13 were built from an empty build folder at 145371e, and their sign-off runs and the project's checks read that commit's configuration and scripts. pipe-15 and quad-12 were built at c7d299d. pipe-12 was built at 82fb00d from pipe-11's
  global route (the grid of 6a97841), and its whole sign-off run read the
  configuration of a5078ef; quad-10 was built through its route stage with
  the RTL and scripts of fd83020 on pipe-12's views, its ECO and final stage
  with those of e469d43, and its sign-off checks read the sign-off
  configuration as it stood before bc00eb8 (its crossings check that of
  bc00eb8). Earlier runs are listed in
  `runs/runs.rst`.
