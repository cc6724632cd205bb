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

The partition after its first routing pass (148.608 by 92 um, run pipe-9):
macros in green, flops in dark blue, logic in light blue, buffers in grey,
the reserved M6 bands in tan and the 50 um packet stub zones in grey on the
west and east edges. The routed top (run quad-6, 680.256 by 216 um), with
the eight partitions in green about the spine, is in
`doc/images/telemetry_quad_route.png`.

**Status: not signed off.** The RTL is frozen at commit a5ecb3e. After it,
an RTL change needs a reason from a report, a review or a failing test,
named in its commit. Both levels have been taken to GDS for the first time
(runs pipe-9 and quad-6, `runs/first_full_pass.rst`), each with its router
stopped after the first pass, and each has had a whole sign-off run (the
partition's figures in `runs/signoff.csv`, written by `signoff run
--record`). The partition's second run is OPEN: everything that fails is
in the pending list. The partition meets setup (+1.7 ps at SS)
and misses hold at FF by 0.0002 ps on one endpoint; its open items are the
first pass's routing markers (24,738, with 1,030 shorts in LVS and DRC
violations), 38 slew misses of up to 345 ps against 320, and one IR feed
point off its strap. The top misses setup by 146.8 ps at SS (a reset
fan-out from column 0 to column 3) and hold by 38.4 ps at FF; its gate-level
simulation with all eight partitions, its netlist compares, power and IR
(0.43% from the bumps) pass, and its whole sign-off run had not reached DRC,
LVS and the clock and constraint checks when this pass was landed. Every
open item is in `signoff/pending` with its figure.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| clock, partition | 888.8 ps (1.125 GHz) at SS, 0.63 V, 100 C | sign-off: setup +1.7 ps at SS; hold -0.0002 ps at FF on 1 endpoint | pipe-9, sign-off run; open |
| clock, top | 888.8 ps at SS | sign-off: setup -146.8 ps at SS (36 endpoints, the core reset's fan-out to column 3); hold -38.4 ps at FF (137 endpoints between spine registers of neighbouring columns); views of the routed partition | quad-6, sign-off run; open |
| throughput | 576 Gb/s per pipeline (one beat per cycle) | 576.00 Gb/s | bench run `workload`, commit a5ecb3e; sign-off bench, pipe-9 |
| first-beat latency | at most 11 cycles | 9 idle, 10 with every packet overflowing | bench runs `workload`, `insert` |
| partition size | about 26,000 cells | 30,351 at synthesis (`MD_MAX_BYTES` 16) | `runs/pipe_sizing.rst`, commit a5ecb3e |
| top size | about 14,000 cells | 14,881 at synthesis | commit a5ecb3e |
| starting utilization | 48% in partitions | 47.91% | pipe-9, `make check-targets` |
| port register spread | 5% of the period or 30 ps | 29.9 ps at SS, 22.7 ps at FF on the routed partition (insertion 267.6 ps mean at SS); sign-off `clocks` passes | pipe-9, `make clock-report-pipe` and sign-off run |
| four-state after reset | no control output unknown | partition and top: 0 unknown (39 control outputs of the top over 64 cycles) | pipe-9, quad-6, `make four-state-pipe four-state-quad` |
| top clock tree | trunk and H-tree to the partitions, registers at the partitions' latency | partition clock pins 441.6 to 452.9 ps at SS; top registers 626.4 to 824.4 ps, mean 725.9 ps | quad-6, `make clock-report-quad` |
| SLVT share | at most 28% of cells | 3.4% of the routed partition, 10.0% of the routed top | pipe-9, quad-6, `make check-targets` |
| partition power | | 40.38 mW at TT (estimate: the macros have no power model) | pipe-9, sign-off run |
| setup and hold at SS and FF, routed | no violation | partition: see clock; top: not yet signed off | open |
| static IR drop | 3% per rail at 1.25 times peak (1.6% top, 0.8% partition at peak) | top, fed at its bumps only: VDD 0.43%, VSS 0.36% (sign-off passes); partition, fed at the top's V6 landings: VDD 0.76%; partition VSS not analysed (a feed point off its strap). Estimates: the macros have no power model | quad-6, pipe-9 sign-off runs; partition VSS open |
| DRC, LVS | no error beyond a stock block's | partition: 1,030 shorts, DRC violations on M3 to M6 after the first routing pass; top: not read | pipe-9; open |
| gate-level simulation | bench runs on the final netlist, BIST over every macro | partition passes; top passes with all eight partitions' netlists (32 macros) | pipe-9, quad-6, sign-off runs |
| scan | every flop in a chain, flushed on the final netlists | partition: 4 chains of 2,220 and 2,221 flops; top: chains 32 to 34 (2,344, 2,345 and 70) with the partitions' 32; every chain flushes with 0 errors | pipe-9, quad-6, `make scan-flush-pipe scan-flush-quad` |
| coverage | 90% of lines and branches | top 99.7% lines and 99.3% branches; partition 99.5% and 99.6% | CI, commit 2cc4e81 |
| mutants | 85% of 30, 70% of 20 in control | top 30 of 30 and 19 of 20; partition 29 of 30 and 20 of 20 | CI, commit 2cc4e81 |

Commits behind the runs: pipe-9 was built at 2f563a2 through its route
stage and 9e65605 for its final stage; quad-6 at 0d9cfd6 (global route),
d72d21c (detailed route) and 9f12561 (final stage); both levels' sign-off
runs read the configurations of 997acf3 (`runs/runs.rst`).

## Building and testing

The project needs these tools on the path: `signoff` (the sign-off
command, required), `yosys` (with `read_slang`), `openroad`, `verilator`,
`iverilog`, `klayout` and `python3`, and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`.

The test command is

    make ci

which `.ci/run` calls. It runs, side by side: the bench, mutants, coverage
and the design check of both levels through `signoff run --only
lock,design,bench,mutants,coverage`; the partition's flow through global placement
with its constraint, macro and supply checks; the floorplan and scan check
`scripts/check_floorplan.py`; and `signoff run --early` on the placed
partition and on the top's netlist. It ends with a line of the form
`N passed, M failed`.

Other targets: `make place-pipe` and `make place-quad` build each level
through placement, `make final-pipe` and `make final-quad` to GDS. `make
signoff` builds both levels to GDS and then runs `signoff run` on each and
the project's own checks: the scan flush and four-state simulations of both
final netlists (`flow/sim.mk`), and the target, clock, flat-timing and IR
sum scripts (`flow/checks.mk`). `build/` holds every output and is not
committed.

## Documents

- `doc/specification.rst`: the structure, floorplan, clocking and budgets.
- `doc/interface.rst`: ports, registers, formats and ordering rules.
- `doc/constraints.rst`, `doc/physical.rst`: constraints and physical design.
- `doc/verification.rst`: the bench runs and how expected values are made.
- `doc/design_review.rst`: review findings and the tests that cover them.
- `doc/integration.rst`: notes for chip integration.
- `runs/`: the runs table and a record of each run that decided something.
