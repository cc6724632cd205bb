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

The routed partition (148.608 by 92 um, run pipe-15):
macros in green, flops in dark blue, logic in light blue, buffers in grey,
the reserved M6 bands in tan and the 50 um packet stub zones in grey on the
west and east edges. The routed top (run quad-12, 680.256 by 216 um), with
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

Both levels were last built from an empty build folder at commit c7d299d
by `make final-pipe` and `make final-quad` (runs pipe-15 and quad-12,
`runs/fourth_closure_pass.rst`). The partition's whole sign-off run on
pipe-15 ends SIGNOFF FAIL with 21 checks passing, among them bench,
coverage, mutants, gate-level simulation, equivalence, power and IR (VDD
0.77%, VSS 0.77% against 0.8%). Open: setup -0.9 ps at SS on one endpoint
and hold -1.8 ps at FF on three, slew at FF 9 ps over on 24 pins (the ECO
stage repairs them, but its router stops with DRT-1231, so it stands
outside the chain to GDS); the router left 3,974 markers after four passes
(4,074 routing violations, 231 shorts in LVS, 544 DRC violations in 12
rules, most of them width multiples on the clock nets' double-width rule);
16 clock pins of the statistics loop's stage 2 leaf miss the slew limit at
TT (91.1 ps against 60).

The top's sign-off checks on quad-12 (on pipe-15's views, run without drc,
lvs, gatesim and the whole run's own items): register setup passes; output
setup -10.1 ps on 3 `exp_data` outputs; hold -14.4 ps at FF on 64
endpoints (partition report data into the spine nodes); slew over the limit
on 46 pins at SS (worst 416.5 ps) and capacitance on 2; the 8,992 packet-bus
ports that meet partition pins with no buffer fail `port_buffers`; routing
open (3,777 router markers). The command's `lvs` check cannot run on the
top on this machine (its own process grew past 41 GB of the machine's 48 GB
on quad-6, quad-7 and a retry, and was stopped at 34 GB on quad-10), so
that row and the record row are `tool:` rows, and the project's
connectivity check stands in for it (`make top-connectivity`: no open, 94
short clusters on quad-10; not run on quad-11 or quad-12). The top's drc
has no result since quad-7. Flat timing across both levels was last run
on quad-11 with pipe-12: func -18.9 ps setup at SS, -25.1 ps hold at FF.
`make signoff` has not been run from start to end in one go. Every open
item is in `signoff/pending` with its figure.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| clock, partition | 888.8 ps (1.125 GHz) at SS, 0.63 V, 100 C | sign-off: setup -0.9 ps at SS (1 endpoint), hold -1.8 ps at FF (3 endpoints); pipe-12 on the earlier machine met both (+4.8, +2.0) | pipe-15, whole sign-off run; open |
| clock, top | 888.8 ps at SS | sign-off: register setup met; output setup -10.1 ps (3 `exp_data`); hold -14.4 ps at FF (64 endpoints, partition report data into the spine nodes); views of pipe-15 | quad-12, sign-off checks; open |
| throughput | 576 Gb/s per pipeline (one beat per cycle) | 576.00 Gb/s | bench run `workload`, commit a5ecb3e; sign-off bench of the pipe-12 whole run |
| first-beat latency | at most 11 cycles | 9 idle, 10 with every packet overflowing | bench runs `workload`, `insert`, commit a5ecb3e; asserted in every run of CI on fd83020 |
| partition size | about 26,000 cells | 30,351 at synthesis (`MD_MAX_BYTES` 16) | `runs/pipe_sizing.rst`, commit a5ecb3e |
| top size | about 14,000 cells | 14,862 at synthesis | quad-12, commit c7d299d |
| starting utilization | 48% in partitions | 47.91% | pipe-12, `make check-targets` |
| port register spread | 5% of the period or 30 ps | partition 26.6 ps at SS (sign-off `clocks`); top 46.8 ps at SS on 3 of 1,177 port registers (quad-10; quad-12's clocks check had not ended when this was written) | pipe-15, quad-10, sign-off checks; open at the top |
| four-state after reset | no control output unknown | partition and top: 0 unknown (39 control outputs of the top over 64 cycles) | pipe-9, quad-10, `make four-state-pipe four-state-quad` |
| top clock tree | trunk and H-tree to the partitions, registers at the partitions' latency | partition clock pins 404.3 to 434.0 ps at SS; top registers 603.6 to 745.5 ps, mean 685.7 ps; port registers within 44.0 ps of their mean (quad-8: 47.6 ps) | quad-10, `make clock-report-quad` |
| SLVT share | at most 28% of cells | 3.3% of the routed partition, 12.5% of the routed top after its ECO; one top net leaves a wire and two vias in an M6 band (`make check-targets` fails on it) | pipe-12, quad-10, `make check-targets` |
| partition power | | 40.44 mW at TT (estimate: the macros have no power model) | pipe-15, whole sign-off run |
| setup and hold at SS and FF, routed | no violation | partition and top: see clock; flat across both levels: func -54.8 ps setup at SS, -9.0 ps hold at FF; shift passes at SS and misses hold at FF by 15.0 ps (port inputs into the partitions' output skid registers) | pipe-12, quad-10, `make flat-timing`; open |
| static IR drop | 3% per rail at 1.25 times peak (1.6% top, 0.8% partition at peak) | top, fed at its bumps only: VDD 0.50%, VSS 0.50%; partition, fed at the top's 390 V6 landings: VDD 0.77%, VSS 0.78%; both pass, and the sums at 1.25 times peak are VDD 1.59%, VSS 1.60%. Estimates: the macros have no power model | quad-10, pipe-12, sign-off ir and `scripts/ir_sum.py` |
| DRC, LVS | no error beyond a stock block's | partition: 231 shorts in LVS and 544 DRC violations in 12 rules after four routing passes (pipe-15; pipe-12: 274 and 629); top DRC: 6,129 markers in 19 rules (quad-7; not ended on quad-10 or quad-11, not run on quad-12); top LVS: the command's check outgrows the machine's 48 GB (a `tool:` row); the project's connectivity check in its place finds no open and 94 short clusters (quad-10) | pipe-15, quad-7, quad-10; open |
| gate-level simulation | bench runs on the final netlist, BIST over every macro | partition passes (pipe-15); top passes with all eight partitions, 32 macros (quad-11; not run on quad-12) | pipe-15, quad-11, sign-off runs |
| scan | every flop in a chain, flushed on the final netlists | partition: 4 chains of 2,220 and 2,221 flops; top: chains 32 to 34 (2,346, 2,347 and 70) with the partitions' 32; every chain flushes with 0 errors | pipe-12, quad-10, `make scan-flush-pipe scan-flush-quad` |
| coverage | 90% of lines and branches | top 99.7% lines and 99.3% branches; partition 99.5% and 99.6% | CI on fd83020; pipe-15 whole run |
| mutants | 85% of 30, 70% of 20 in control | top 30 of 30 and 19 of 20 (a9ceaac); partition passes, one survivor in the whole draw | a9ceaac; pipe-15 whole run |

Commits behind the runs: pipe-15 and quad-12 were built from an empty build folder at c7d299d, and their sign-off runs read that commit's configuration. pipe-12 was built at 82fb00d from pipe-11's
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
