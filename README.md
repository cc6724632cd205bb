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

![placed partition](doc/images/telemetry_pipe_place.png)

The partition after its clock tree and global route (148.608 by 92 um, run
pipe-4): macros in green, flops in dark blue, logic in light blue, the
reserved M6 bands in tan, and the 50 um packet stub zones in grey on the
west and east edges. The top after its clock tree (run quad-4, 680.256 by
216 um), with the eight partitions in green about the spine, is in
`doc/images/telemetry_quad_place.png`.

**Status: not signed off.** The RTL is frozen at commit a5ecb3e. After it,
an RTL change needs a reason from a report, a review or a failing test,
named in its commit. The partition has run through its clock tree, global
route and two passes of detailed routing (`runs/pipe_first_pass.rst`), which
left 8,380 router markers with +5.9 ps setup and -4.7 ps hold extracted, but
that run's database was lost to an error at its end, so no routed database
or GDS exists yet.
The top is placed with its packet buses drawn, its scan chains stitched and
its trunk, H-tree and register trees built (`runs/quad_packet_buses.rst`),
on partition views from the partition's tree stage. Neither level has had a
whole sign-off run, so every layout, timing, power and IR check is open
(see `signoff/pending`).

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| clock | 888.8 ps (1.125 GHz) at SS, 0.63 V, 100 C | partition after two detailed routing passes, extracted: setup +5.9 ps at SS, hold -4.7 ps at FF (database lost, not signed off) | pipe-4 (commit 379a22c), `runs/pipe_first_pass.rst`; open |
| top timing | 888.8 ps at SS | placed: WNS -3.6 ps; after its tree: -19.9 ps setup, -32.3 ps hold on packet inputs into the partitions (estimate: views from the partition's global route) | quad-4, commit 2cc4e81, `runs/quad_packet_buses.rst`; open |
| throughput | 576 Gb/s per pipeline (one beat per cycle) | 576.00 Gb/s | bench run `workload`, commit a5ecb3e |
| first-beat latency | at most 11 cycles | 9 idle, 10 with every packet overflowing | bench runs `workload`, `insert` |
| partition size | about 26,000 cells | 30,351 at synthesis (`MD_MAX_BYTES` 16) | `runs/pipe_sizing.rst`, commit a5ecb3e |
| top size | about 14,000 cells | 14,881 at synthesis | commit a5ecb3e |
| starting utilization | 48% in partitions | 47.7% | pipe-4 (commit 379a22c), `make check-floorplan` |
| port register spread | 5% of the period or 30 ps | 28.8 ps at SS, 23.0 ps at FF after the tree, not yet on a routed layout | pipe-4 (commit 379a22c) |
| SLVT share | at most 28% of cells | 4.0% of the placed partition, 9.2% of the top after its tree | pipe-4, quad-4 |
| setup and hold at SS and FF, routed | no violation | not run | open |
| static IR drop | 3% per rail at 1.25 times peak | not run (hand estimate only) | open |
| DRC, LVS | no error beyond a stock block's | not run (no GDS); 8,380 router markers after two passes | pipe-4; open |
| coverage | 90% of lines and branches | top 99.7% lines and 99.3% branches; partition 99.5% and 99.6% | CI, commit 2cc4e81 |
| mutants | 85% of 30, 70% of 20 in control | top 30 of 30 and 19 of 20; partition 29 of 30 and 20 of 20 | CI, commit 2cc4e81 |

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
