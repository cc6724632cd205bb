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

The routed partition, 148.608 by 92 um (run pipe-23, release 1.0): macros in green,
registers in dark blue, logic in light blue, the graded packet stubs on the
west and east edges. The top (680.256 by 228 um) is in
`doc/images/telemetry_quad_route.png`.

**Status: not signed off.** Release 1.0 (tag `v1.0`, commit 414ea0b) is
one `make signoff` on a clean clone, 2 h 45.6 min from an empty build folder
(`runs/release_1_0.rst`). The partition (run pipe-23) ends SIGNOFF OPEN with
27 checks passing and one open: clock-pin slew at TT on 9 pins. The top (run
quad-27) ends SIGNOFF FAIL with 20 checks passing: its grid and IR checks
fail on one M9 strap without a via, and routing, DRC, LVS, hold, port
skew and slew are open. Fixes made after the release (grid, supply pins of
the port buffers, order of the sign-off runs) are in main and have not
been through a whole build.

## Targets and results

All figures are from release 1.0 (commit 414ea0b; partition run pipe-23,
top run quad-27) unless the line names another run.

| target | specification | measured | run |
|---|---|---|---|
| clock, partition | 888.8 ps at SS; hold at SS, TT, FF | setup +12.5 ps; hold +0.4 ps at SS, +3.1 ps at FF: every timing item passes | pipe-23 |
| clock, top | 888.8 ps at SS; hold at SS, TT, FF | setup met at SS (+6.9 ps); hold -6.4 ps at FF on 6 endpoints | quad-27 |
| flat timing, both levels | no violation | func: setup -19.8 ps at SS (11 endpoints), hold -17.1 ps at FF (11); shift passes | quad-27 with pipe-23 |
| throughput | 576 Gb/s per pipeline, one beat a cycle | 576.00 Gb/s | sign-off bench, pipe-23 and quad-27 |
| first-beat latency | at most 11 cycles | 9 idle, 10 with every packet overflowing | bench runs `workload`, `insert`, commit a5ecb3e |
| partition outline | at most 13,700 um2 | 13,672 um2 (148.608 x 92 um) | pipe-23 |
| top outline | at most 160,000 um2 | 155,098 um2 (680.256 x 228 um) | quad-27 |
| partition size | about 26,000 cells | 30,351 at synthesis | pipe-23 |
| top size | about 14,000 cells | 14,862 at synthesis | quad-27 |
| starting utilization | 48% in the partition | 47.91% | `make check-targets`, pipe-16, commit 145371e |
| port register spread | 5% of the period (44.4 ps) | partition 20.7 ps at SS; top 74.0 ps at SS | pipe-23; quad-27 |
| clock-pin slew | 60 ps at TT | partition 83.4 ps on 9 pins; top passes | pipe-23; quad-27 |
| routing, DRC, LVS | no violation beyond a stock block's | partition: all pass; top: 15 router markers, 10 DRC markers, 4 shorts, all beside column 0's tap | pipe-23; quad-27 |
| static IR drop | 3% per rail at 1.25 times peak | partition VDD 0.71%, VSS 0.74% (pipe-23); top not measured in the release (its VDD grid was not in one piece), 0.55% per rail on quad-15 (commit fc97ff8); estimates, since the macros have typical views only and no power model | sign-off ir; `runs/ir_peak.rst` |
| SLVT share | at most 28% of cells | top 16.4%, whole block 4.4% | `make check-targets` |
| partition route time | detailed route within 1 hour on 8 threads | 61 minutes, 0 violations | pipe-23 |
| `make signoff` from nothing | within about five hours | 2 h 45.6 min | release 1.0 |
| coverage | 90% of lines and branches | partition 99.5% and 99.6%; top 100.0% and 99.5% | sign-off, pipe-23 and quad-27 |
| mutants | 85% of 30, 70% of 20 in control | partition 29 of 30 and 20 of 20; top 30 of 30 and 19 of 20 | sign-off, pipe-23 and quad-27 |
| gate-level simulation, BIST | bench on the final netlists; march test over all 32 macros | every sign-off run passes; memory test 10 tests over 8 partitions on RTL and both final netlists, 1,410 cycles per idle partition; a stuck bit and an aliased word clear exactly their macro's bit | pipe-23, quad-27 |
| scan | every register in a chain, flushed on the final netlists | partition 4 chains of 2,220 and 2,221; top 3 chains (2,354, 2,355, 70) with the partitions' 32; all flush | pipe-23, quad-27 |
| four-state after reset | no control output unknown | 0 unknown (6 outputs of the partition, 39 of the top) | pipe-23, quad-27 |

## Signed off and open

Signed off: nothing; `signoff run` gives SIGNOFF OPEN for the partition and
FAIL for the top. Each open item has a row in `signoff/pending`:

- Partition clocks: 9 clock pins on two leaves read 83.4 ps at TT against
  60 ps, after three fixes tried (leaf buffers moved, leaves split in the
  ECO, leaves split at the tree stage).
- Top routing: 15 router markers beside column 0's tap and 11 M5 corner
  spacings between port-buffer stacks at the south edge.
- Top DRC: 10 markers in 3 rules, beside column 0's tap.
- Top LVS: 4 shorts at the router's markers.
- Top slack: hold -6.4 ps at FF on 6 decoder inputs.
- Top clocks: port registers 74.0 ps from their mean at SS (the export
  packer's read copies late).
- Top electrical: 26 pins over the slew limit at SS, worst 391.6 ps.
- Top grid and IR: one M9 VDD strap without a via, so the IR check could
  not run; fixed in main after the release, not yet rebuilt.
- Top levels: open while the partition is.
- Flat timing: -19.8 ps setup at SS into the partitions' packet inputs and
  -17.1 ps hold at FF into the decoder.
- Top connectivity and IR sum: could not run in the release (a DEF with the
  supply net twice; no top report yet); both fixed in main after it.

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
