# Telemetry quad

`telemetry_quad` is the in-band telemetry and congestion-marking unit of one
egress quadrant of a 12.8 Tb/s switch, in ASAP7 at 1.125 GHz. Each of the
quadrant's eight 400 Gb/s egress pipelines passes through one partition,
`telemetry_pipe`, which keeps per-queue statistics in four SRAM macros,
marks ECN congestion on a RED curve, inserts per-hop telemetry metadata
and samples postcard reports. The top holds the eight partitions, the
configuration decoder for the CPU port, report collection with the export
packer, and time-of-day synchronization. The partition is hardened once and
placed eight times.

![routed partition](doc/images/telemetry_pipe_route.png)

The routed partition (148.608 by 92 um, run pipe-16):
macros in green, flops in dark blue, logic in light blue, buffers in grey,
the reserved M6 bands in tan and the 50 um packet stub zones in grey on the
west and east edges. The routed top (run quad-13, 680.256 by 216 um), with
the eight partitions in green about the spine, is in
`doc/images/telemetry_quad_route.png`.

**Status: not signed off.** The RTL is frozen at commit a5ecb3e. After it,
an RTL change needs a reason from a report, a review or a failing test,
named in its commit; the changes since are 79c2025 (five copies of the
synchronized core reset, for the top's setup miss of 146.8 ps in run
quad-6's sign-off timing), fd83020 (the response data gate of the
configuration decoder no longer takes `cfg_out_ready` in its enable, for
a miss of 45.2 ps at the top's global route) and d32b642 (the time unit's
sample and base registers on the free clock with a carry-free far test,
16 copies of the export packer's read slot, the decoder's word gate opened
on every accepted word, for quad-10's sign-off misses of -54.2 ps on
`u_time.diff_far` and -31.0 ps on `exp_data`).

Both levels were last built from an empty build folder on a new machine
with the flow of commit 145371e (runs pipe-16 and quad-13,
`runs/fifth_closure_pass.rst`); the partition's router now makes twenty
passes and the top's six on 12 threads. The partition's whole sign-off run
on pipe-16 ends SIGNOFF OPEN with 21 checks passing, among them bench,
coverage, mutants, gate-level simulation, equivalence, power and IR (VDD
0.77% against 0.8%). Open: setup -14.7 ps at SS on one endpoint and hold
-7.1 ps at FF on nine (the longer route's detours; pipe-15 had -0.9 and
-1.8), slew at FF 3 ps over on 13 pins, 1,274 routing violations (4,074
on pipe-15), 25 shorts in LVS (231), 348 DRC violations in 6 rules (544 in
12), most of them width multiples on the clock nets' double-width rule, and
49 clock pins of the statistics loop's stage 2 leaf over the slew limit at
TT (107.6 ps against 60). The partition's ECO stage, which repairs the
timing, stops in its router with DRT-1231 on the partition's own
`out_data` pins, so it stands outside the chain to GDS.

The top's sign-off checks on quad-13 (on pipe-16's views, run without lvs;
drc ran beside them and found 2,504 markers in 17 rules): register setup passes; output setup -13.4 ps on 5
`exp_data` outputs; hold -13.3 ps at FF on 117 endpoints, the worst the
traffic manager's inputs into the partitions; slew over the limit on 53
pins at SS (worst 414.7 ps) and capacitance on 2; the 8,992 packet-bus
ports that meet partition pins with no buffer fail `port_buffers`; 2,587
routing violations, all but one in the spine. Gate-level simulation with
all eight partitions and 32 macros passes. The command's `lvs` check
cannot run on the top on this machine (its own process outgrew 41 GB on
quad-6, quad-7 and a retry, and the kernel stopped it at a 26 GB memory
group on quad-13), so that row and the record row are `tool:` rows, and
the project's connectivity check stands in for it (`make
top-connectivity`). Flat timing across both levels on quad-13 with pipe-16:
func -31.1 ps setup at SS, -44.7 ps hold at SS and -30.0 ps at FF, the
hold misses on the packet inputs into the partitions' input registers.
`make signoff` has not been run from start to end in one go. Every open
item is in `signoff/pending` with its figure.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| clock, partition | 888.8 ps (1.125 GHz) at SS, 0.63 V, 100 C | sign-off: setup -14.7 ps at SS (1 endpoint), hold -7.1 ps at FF (9 endpoints), after twenty routing passes; pipe-15 after four: -0.9 and -1.8 ps; pipe-12 on an earlier machine met both (+4.8, +2.0) | pipe-16, whole sign-off run; open |
| clock, top | 888.8 ps at SS | sign-off: register setup met; output setup -13.4 ps (5 `exp_data`); hold -13.3 ps at FF (117 endpoints, the traffic manager's inputs into the partitions, then partition report data into the spine nodes); views of pipe-16 | quad-13, sign-off checks; open |
| throughput | 576 Gb/s per pipeline (one beat per cycle) | 576.00 Gb/s | bench run `workload`; sign-off bench of the pipe-16 whole run and of quad-13's checks, commit 145371e |
| first-beat latency | at most 11 cycles | 9 idle, 10 with every packet overflowing | bench runs `workload`, `insert`, commit a5ecb3e; asserted in every run of CI on fd83020 |
| partition size | about 26,000 cells | 30,351 at synthesis (`MD_MAX_BYTES` 16) | `runs/pipe_sizing.rst`, commit a5ecb3e |
| top size | about 14,000 cells | 14,862 at synthesis | quad-13, commit 145371e |
| starting utilization | 48% in partitions | 47.91% | pipe-16, `make check-targets` |
| port register spread | 5% of the period or 30 ps | partition 32.1 ps at SS, top 27.7 ps at SS (sign-off `clocks`, both within the limit) | pipe-16, quad-13, sign-off checks |
| four-state after reset | no control output unknown | partition and top: 0 unknown (6 control outputs of the partition, 39 of the top, over 64 cycles) | pipe-16, quad-13, `make four-state-pipe four-state-quad` |
| top clock tree | trunk and H-tree to the partitions, registers at the partitions' latency | partition clock pins 415.8 to 432.3 ps at SS (265.2 to 276.5 at FF), partition registers 271.4 ps behind them on average at SS; top registers 614.0 to 771.9 ps, mean 681.7 ps; port registers within 40.0 ps of their mean | quad-13, pipe-16, `make clock-report-quad clock-report-pipe` |
| SLVT share | at most 28% of cells | 3.5% of the routed partition, 6.2% of the routed top after its ECO, 3.6% of the whole block; every other target of `make check-targets` passes too (channels 11.52 um, no metal in the M6 bands, M8 and M9 power only) | pipe-16, quad-13, `make check-targets` |
| partition power | | 40.46 mW at TT (estimate: the macros have no power model) | pipe-16, whole sign-off run |
| setup and hold at SS and FF, routed | no violation | partition and top: see clock; flat across both levels, mode func: -31.1 ps setup at SS (`exp_data[316]`), hold -44.7 ps at SS and -30.0 ps at FF (the traffic manager's inputs into the partitions' input skid registers) | pipe-16, quad-13, `make flat-timing`; open |
| static IR drop | 3% per rail at 1.25 times peak (1.6% top, 0.8% partition at peak) | top, fed at its bumps only: VDD 0.55%, VSS 0.55%; partition, fed at the top's V6 landings: VDD 0.77%, VSS 0.77%; both pass, and the sums at 1.25 times peak are VDD 1.65%, VSS 1.66%. Estimates: the macros have no power model | quad-13, pipe-16, sign-off ir and `make ir-sum` |
| DRC, LVS | no error beyond a stock block's | partition: 25 shorts in LVS and 348 DRC violations in 6 rules after twenty routing passes (pipe-16; pipe-15 after four: 231 and 544); top DRC: 2,504 markers in 17 rules on the windows the check draws (quad-13; quad-7: 6,129 in 19); top LVS: the command's check outgrows the machine's memory (a `tool:` row, stopped at a 26 GB memory group on quad-13); the project's connectivity check in its place finds no open and 108 short clusters | pipe-16, quad-13; open |
| gate-level simulation | bench runs on the final netlist, BIST over every macro | partition passes; top passes with all eight partitions, 32 macros | pipe-16, quad-13, sign-off runs |
| scan | every flop in a chain, flushed on the final netlists | partition: 4 chains of 2,220 and 2,221 flops; top: chains 32 to 34 (2,354, 2,355 and 70) with the partitions' 32; every chain flushes with 0 errors | pipe-16, quad-13, `make scan-flush-pipe scan-flush-quad` |
| coverage | 90% of lines and branches | top 100.0% lines and 99.5% branches; partition 99.5% and 99.6% | quad-13 sign-off checks, pipe-16 whole run |
| mutants | 85% of 30, 70% of 20 in control | top 30 of 30 and 19 of 20 (a9ceaac); partition passes, one survivor in the whole draw (29 of 30) | a9ceaac; pipe-16 whole run |

Commits behind the runs: pipe-16 and quad-13 were built from an empty build folder at 145371e, and their sign-off runs and the project's checks read that commit's configuration and scripts. pipe-15 and quad-12 were built at c7d299d. pipe-12 was built at 82fb00d from pipe-11's
global route (the grid of 6a97841), and its whole sign-off run read the
configuration of a5078ef; quad-10 was built through its route stage with
the RTL and scripts of fd83020 on pipe-12's views, its ECO and final stage
with those of e469d43, and its sign-off checks read the sign-off
configuration as it stood before bc00eb8 (its crossings check that of
bc00eb8). Earlier runs are listed in
`runs/runs.rst`.

## Building and testing

The project needs these tools on the path: `signoff` (the sign-off
command, required), `yosys` (with `read_slang`), `openroad`, `verilator`,
`iverilog`, `klayout` and `python3` (with KLayout's `klayout` module for
the connectivity check), and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7`.

The test command is

    make ci

which `.ci/run` calls. It runs, side by side: the bench, mutants, coverage
and the design check of both levels through `signoff run --only
lock,design,bench,mutants,coverage`; the partition's flow through global placement
with its constraint, macro and supply checks; the floorplan and scan check
`scripts/check_floorplan.py`; the test cases of the scan-port proof
(`make test-scan-static`); the channels between the top's partitions,
measured on a top floorplan that is built from views of the placed
partition in `build/ci-top` (`make ci-channels`, with its test cases in
`make test-channels`); and `signoff run --early` on the placed partition
and on the top's netlist. It ends with a line of the form
`N passed, M failed`.

Other targets: `make place-pipe` and `make place-quad` build each level
through placement, `make final-pipe` and `make final-quad` to GDS. `make
signoff` builds both levels to GDS and then runs `signoff run` on each and
the project's own checks: the scan flush and four-state simulations of both
final netlists (`flow/sim.mk`), and the target, clock, flat-timing and IR
sum scripts, the top's connectivity check and the proof of the scan ports'
timing exception, each with its own test cases (`flow/checks.mk`). The top's
chain to GDS includes its ECO stage, which moves cells on failing setup
paths to a faster flavour and adds no wire; the partition's ECO stage
(`make eco-pipe`) stands apart from its chain. `build/` holds every output and is not committed.

## Documents

- `doc/specification.rst`: the structure, floorplan, clocking and budgets.
- `doc/interface.rst`: ports, registers, formats and ordering rules.
- `doc/constraints.rst`, `doc/physical.rst`: constraints and physical design.
- `doc/verification.rst`: the bench runs and how expected values are made.
- `doc/design_review.rst`: review findings and the tests that cover them.
- `doc/integration.rst`: notes for chip integration.
- `runs/`: the runs table and a record of each run that decided something.
