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

The routed partition, 148.608 by 92 um (run pipe-28, repaired RTL): macros in green,
registers in dark blue, logic in light blue, the graded packet stubs on the
west and east edges. The top (680.256 by 228 um) is in
`doc/images/telemetry_quad_route.png` (run quad-33).

**Status: the repaired RTL is not signed off at either level.** The RTL
repairs of commits dac3fb9 and f6c5d36 (time crossing, short core reset,
report time, IPv4 total-length wrap, short IPv4 headers) and the mode-shift
constraints of caa521a and ec766d1 pass the bench (16 of 16 items), mutants
and coverage at both levels, and CI. Their partition, run pipe-28 (flow of
commit 3219b84), is routed with 0 violations after 30 router passes and
gives SIGNOFF FAIL with 24 checks passing: hold -1.7 ps at FF on one packet
input, one clock pin at 94.0 ps of slew at TT, slew on 28 pins of the
scan-enable net and IR drop of 0.81% and 0.83% against 0.8%. The top on
it, run quad-33 (flow of 493e1d2), is routed with 0 violations; a sign-off
run without drc, lvs, bench, mutants and coverage misses setup in mode shift
on one path, `scan_en` into the `tod_clk` domain's clock gate, and passes
mode func at every corner (`runs/repairs_layout.rst`). The last sign-off runs are of the
RTL before the repairs: the partition (run pipe-24, flow of 61c6351) gave
SIGNOFF PASS with 28 checks passing, and the top (run quad-31, flow of
109fb91) SIGNOFF FAIL with 25 passing, open on slack and clocks
(`runs/tenth_closure_pass.rst`). No clean-clone `make signoff` was run on
these commits. Release 1.0 (tag `v1.0`, commit 414ea0b, runs pipe-23 and
quad-27, `runs/release_1_0.rst`) is the last release.

## Targets and results

Layout figures are from run pipe-24 and run quad-31 (on pipe-24), each
from its sign-off run and of the RTL before the repairs, unless the line
names another run. Figures of run pipe-28 are of the repaired RTL.

| target | specification | measured | run |
|---|---|---|---|
| clock, partition | 888.8 ps at SS; hold at SS, TT, FF | setup +3.4 ps at SS; hold +8.3 ps at FF: every timing item passes | pipe-24 (61c6351) |
| clock, top | 888.8 ps at SS; hold at SS, TT, FF | mode func passes at SS, TT and FF; mode shift misses setup by 5.67 ns at SS on 1 endpoint (`scan_en` into the `tod_clk` clock gate) | quad-33 (493e1d2), partial sign-off run |
| flat timing, both levels | no violation | func: setup -2.1 ps at SS (`cfg_out_data[36]`, packet inputs), hold -6.4 ps at FF (the partitions' `out_sop`, `out_eop`); shift: setup -5,664.6 ps at SS (`scan_en` into the `tod_clk` clock gate), hold -6.4 ps at FF | `make flat-timing`, quad-33 with pipe-28 |
| throughput | 576 Gb/s per pipeline, one beat a cycle | 576.00 Gb/s | sign-off bench, pipe-24 (61c6351) and quad-31 (109fb91) |
| first-beat latency | at most 11 cycles | 9 idle, 10 with every packet overflowing | bench runs `workload`, `insert`, commit a5ecb3e |
| partition outline | at most 13,700 um2 | 13,672 um2 (148.608 x 92 um) | pipe-24 (61c6351) |
| top outline | at most 160,000 um2 | 155,098 um2 (680.256 x 228 um) | quad-31 (109fb91) |
| partition size | about 26,000 cells | 30,713 at synthesis | pipe-28 (3219b84) |
| partition, repaired RTL | SIGNOFF PASS | SIGNOFF FAIL, 24 passed: setup +9.1 ps, hold -1.7 ps at FF on 1 endpoint, clock-pin slew 94.0 ps at TT on 1 pin, signal slew on 28 pins, IR 0.81% / 0.83% | pipe-28 (3219b84) |
| top size | about 14,000 cells | 14,913 at synthesis | quad-33 (493e1d2) |
| starting utilization | 48% in the partition | 48.4% at the outline's 13,672 um2 (48% would need 13,791 um2, over the outline) | pipe-28 (3219b84) |
| port register spread | 5% of the period (44.4 ps) | partition passes; top 48.7 ps at SS, 46.6 at TT, 44.9 at FF | pipe-28 (3219b84); quad-33 (493e1d2), partial sign-off |
| clock-pin slew | 60 ps at TT | partition 94.0 ps on 1 of 8,968 pins; top passes | pipe-28 (3219b84); quad-33 (493e1d2), partial sign-off |
| routing, DRC, LVS | no violation beyond a stock block's | partition: routing, DRC and LVS pass; top: routing passes (0 router markers), DRC and LVS not run on quad-33 (pass on quad-31) | pipe-28 (3219b84); quad-33 (493e1d2) |
| static IR drop | 3% per rail at 1.25 times peak | partition VDD 0.81%, VSS 0.83% (over its 0.8% share); the top's ir check passes; `make ir-sum` not measured (it reads the top's whole sign-off report); estimates, since the macros have typical views only and no power model | sign-off ir, pipe-28 (3219b84) and quad-33 (493e1d2) |
| SLVT share | at most 28% of cells | top 18.7%, partition 3.2%, whole block 4.5% | `make check-targets`, quad-31 (109fb91) with pipe-24 (61c6351) |
| partition route time | detailed route within 1 hour on 8 threads | 111.4 minutes, 0 violations after 30 passes (pipe-24: 99.5, pipe-23: 61) | pipe-28 (3219b84) |
| `make signoff` from nothing | within about five hours | 2 h 45.6 min; not measured again | release 1.0 |
| coverage | 90% of lines and branches | partition 99.5% and 99.6%; top 100.0% and 99.5% | `signoff run --only ...coverage` in CI, commit ec766d1 |
| mutants | 85% of 30, 70% of 20 in control | 100% of the draw and of the control mutants at both levels | `signoff run --only ...mutants` in CI, commit ec766d1 |
| gate-level simulation, BIST | bench on the final netlists; march test over all 32 macros | partition's gatesim passes; `make bist-gls`, `bist-fault-rtl` and `bist-fault-gls` pass; the top's gatesim not run on quad-33 | pipe-28 (3219b84) with quad-33 (493e1d2) |
| scan | every register in a chain, flushed on the final netlists | all chains flush (`make scan-flush-pipe scan-flush-quad`) | pipe-28 (3219b84), quad-33 (493e1d2) |
| four-state after reset | no control output unknown | `make four-state-pipe four-state-quad` pass | pipe-28 (3219b84), quad-33 (493e1d2) |

## Signed off and open

Nothing of the repaired RTL is signed off. The partition of the RTL before
the repairs (run pipe-24) gave SIGNOFF PASS; the top of that RTL gives
SIGNOFF FAIL. Each open item of the last sign-off runs has a row in
`signoff/pending`:

- Partition of the repaired RTL (pipe-28), SIGNOFF FAIL with 24 passed:
  slack (hold -1.7 ps at FF, `in_data[466]` to `u_input.skid_fields[553]`;
  setup +9.1 ps), clocks (94.0 ps at TT on `u_stats.stage1_random[15]`),
  electrical (28 pins of the scan-enable net over 320 ps at FF) and ir
  (0.81% and 0.83% against 0.8%, at the macros' clock buffers). The ECO with
  new cells, which mends the first three, ended with 120 router markers
  after its DRT-1231 retries and was left out. Its global route ended
  at -39.4 ps of setup on packet inputs behind four hold buffers
  (`in_data[493]` into `u_input.stage_fields[580]`, whose register is
  clocked 38 ps before the port registers' mean, from which the input
  budget counts) and read 109.6 ps of clock-pin slew at SS on
  `u_stats.stage1_random[15]`; after the route and the flavour swaps the
  flow read +7.4 ps of setup, +4.2 ps of hold and 28 slew violations.
- Top of the repaired RTL (quad-33 on pipe-28), partial sign-off run
  (without drc, lvs, bench, mutants, coverage and gatesim): slack misses
  setup in mode shift by 5.67 ns at SS on one endpoint, `scan_en` into the
  SE pin of `u_tod_sample.u_sample_gate`. Since `scan_en` left the case
  analysis it is timed from `clk` into the `tod_clk` domain's gate, with a
  required time of the launch's own edge; the cause was not found. Mode
  func passes at SS, TT and FF, so quad-31's scan-hop hold miss is closed.
  Clocks misses on port skew: 48.7 ps at SS, 46.6 at TT, 44.9 at FF
  against 44.4 (the decoder's `cfg_out_data` registers); clock-pin slew
  passes. Levels fails because the partition fails. Routing, electrical,
  IR, sdc and the rest of the run pass.
- Flat timing (quad-33 with pipe-28): mode func -2.1 ps setup at SS and
  -6.4 ps hold at FF (the partitions' `out_sop` and `out_eop`); mode shift,
  now with every gated register clocked, -5,664.6 ps setup at SS on the
  same `scan_en` path and -6.4 ps hold at FF.
- The partition's detailed route took 111.4 minutes in pipe-28, past the
  hour of the routability review.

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
builds both levels and their views, runs `signoff run` on the partition
and then on the top (8 cores each, the top held to 24 GB of address space
per process) beside the project's own checks: scan flush, four-state, memory test on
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
