# Telemetry quad

`telemetry_quad` is the in-band telemetry and congestion-marking unit of one
egress quadrant of a 12.8 Tb/s switch, in ASAP7 at 1.125 GHz (888.8 ps at
SS, 0.63 V, 100 C). Each of the quadrant's eight 400 Gb/s egress pipelines
passes through one partition, `telemetry_pipe`, which keeps per-queue
statistics in four SRAM macros, marks ECN congestion on a RED curve,
inserts per-hop telemetry metadata and samples postcard reports. The
partition is hardened once and placed eight times in the top, which adds
the configuration decoder for the CPU port, report collection with the
export packer and time-of-day synchronization.

<img src="doc/images/telemetry_pipe_route.png" alt="routed partition" width="420">

The routed partition, 148.608 by 92 um (run pipe-22): macros in green,
registers in dark blue, logic in light blue, the graded packet stubs on the
west and east edges. The top (680.256 by 228 um) is in
`doc/images/telemetry_quad_route.png`.

**Status: not signed off.** Neither level ends SIGNOFF PASS. The partition
has one open check (clock-pin slew at TT on 9 pins); the top has open
routing, DRC, LVS, timing, clock and slew checks. Release 1.0 is the
`make signoff` run on a clean clone described in `runs/release_1_0.rst`;
the figures below name the run that made each.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| clock, partition | 888.8 ps at SS; hold at SS, TT, FF | setup +12.5 ps, hold +2.9 ps: every timing item of the sign-off passes | pipe-22's route with the ECO of 414ea0b (trial, `runs/eighth_closure_pass.rst`) |
| clock, top | 888.8 ps at SS; hold at SS, TT, FF | setup -68.8 ps at SS (197 endpoints), hold -37.0 ps at FF (110 endpoints) | quad-25, 688001d flow on pipe-22's views |
| throughput | 576 Gb/s per pipeline, one beat a cycle | 576.00 Gb/s | sign-off bench, quad-25 and pipe-22 |
| first-beat latency | at most 11 cycles | 9 idle, 10 with every packet overflowing | bench runs `workload`, `insert`, a5ecb3e |
| partition outline | at most 13,700 um2 | 13,671.9 um2 (148.608 x 92 um) | pipe-22, e3658d1 |
| top outline | at most 160,000 um2 | 155,098.4 um2 (680.256 x 228 um) | quad-25, 688001d |
| partition size | about 26,000 cells | 30,351 at synthesis | sign-off size check, pipe-22 |
| top size | about 14,000 cells | 14,862 at synthesis | sign-off size check, quad-25 |
| starting utilization | 48% in the partition | 47.91% | `make check-targets`, pipe-16, 145371e |
| port register spread | 5% of the period (44.4 ps) | partition 20.7 ps at SS; top 72.4 ps at SS | pipe-22; quad-25 |
| clock-pin slew | 60 ps at TT | partition 83.4 ps on 9 pins; top 60.2 ps on 2 pins | pipe-22; quad-25 |
| routing, DRC, LVS | no violation beyond a stock block's | partition: all pass; top: 111 router markers, 154 DRC markers in 4 rules, 5 shorts | pipe-22; quad-25 |
| static IR drop | 3% per rail at 1.25 times peak | partition VDD 0.71%, VSS 0.74% (pipe-22); top VDD 0.55%, VSS 0.55% (quad-15); estimates, since the macros have typical views only and no power model | sign-off ir; `runs/ir_peak.rst` |
| SLVT share | at most 28% of cells | partition 3.5%, top 6.2% | pipe-18, quad-15 |
| partition route time | detailed route within 1 hour on 8 threads | 70 minutes, 29 passes, 0 violations | pipe-22, e3658d1 |
| coverage | 90% of lines and branches | partition 99.5% and 99.6%; top 100.0% and 99.5% | sign-off, pipe-22 and quad-25 |
| mutants | 85% of 30, 70% of 20 in control | partition 29 of 30 and 20 of 20; top 30 of 30 and 19 of 20 | sign-off, pipe-22 and quad-25 |
| gate-level simulation, BIST | bench on the final netlists; march test over all 32 macros | every sign-off run passes; memory test 1,410 cycles per partition, every pass bit set, a stuck bit and an aliased word clear exactly their macro's bit | pipe-18, quad-15 (`runs/bist_gate_level.rst`) |
| scan | every register in a chain, flushed on the final netlists | partition 4 chains; top 3 chains with the partitions' 32; all flush | pipe-18, quad-15 |

## Signed off and open

Signed off: nothing yet; `signoff run` gives SIGNOFF OPEN or FAIL at each
level. Each open item has a row in `signoff/pending`:

- Partition clocks: 9 clock pins on two leaves read 83.4 ps at TT against
  60 ps; three fixes were tried (leaf buffers moved, leaves split in the
  ECO, leaves split at the tree stage).
- Top routing: 111 router markers on quad-25, 75 of them export pins
  against the first M5 strap, which the flow has since moved.
- Top DRC: 154 markers in 4 rules on the windows that the check draws.
- Top LVS: 5 shorts at the router's markers; the check now runs on the top.
- Top slack: setup -68.8 ps and hold -37.0 ps, from a late decoder clock
  that the tree stage now buffers.
- Top clocks: port registers 72.4 ps from their mean and 2 pins over the
  slew limit on quad-25.
- Top electrical: 14 pins over the slew limit at SS (worst 405.6 ps).
- Top levels: open while the partition is.
- Flat timing and the top's connectivity: not run on quad-25.

## Building and testing

Tools on the path: `signoff` (the sign-off command, required), `yosys`
(with `read_slang`), `openroad`, `verilator`, `iverilog`, `klayout`,
`python3` with KLayout's `klayout` module, and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`.

The test command is `make ci`, which `.ci/run` calls: bench, mutants,
coverage and design checks of both levels, the partition's flow through
global placement with its floorplan checks, the top's channel check and
the early sign-off of both levels. It ends with `N passed, M failed`.

`make final-pipe` and `make final-quad` build each level to GDS, `make
views` writes the hand-off views and reads each back, and `make signoff`
builds both levels and their views, runs `signoff run` on each (side by
side, 8 cores each, the top held to 24 GB of address space per process)
and then the project's own checks: scan flush, four-state, memory test on
RTL and netlists with fault runs, targets, clock reports, flat timing, IR
sum and the top's connectivity. `build/` holds every output and is not
committed.

## Documents

- `doc/specification.rst`: structure, floorplan, clocking and budgets.
- `doc/interface.rst`: ports, registers, formats and ordering rules.
- `doc/constraints.rst`, `doc/physical.rst`: constraints and physical design.
- `doc/verification.rst`: the bench runs and how expected values are made.
- `doc/design_review.rst`: review findings and the runs that cover them.
- `doc/integration.rst`: notes for chip integration and the hand-off views.
- `runs/`: the runs table, a record of each run that decided something, and
  `runs/history.rst` with the status before release 1.0 and the RTL changes
  after its freeze.
