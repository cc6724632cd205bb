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
`doc/images/telemetry_quad_route.png` (run quad-35).

**Status: the repaired RTL is not signed off at either level.** The RTL
repairs of commits dac3fb9 and f6c5d36 (time crossing, short core reset,
report time, IPv4 total-length wrap, short IPv4 headers) and the mode-shift
constraints of caa521a and ec766d1 pass the bench (16 of 16 items), mutants
and coverage at both levels, and CI. Their partition of record, run pipe-28
(flow of commit 3219b84), gives SIGNOFF FAIL with 24 checks passing: hold
-1.7 ps at FF on one packet input, one clock pin at 94.0 ps of slew at TT,
slew on 28 pins of the scan-enable net and IR drop of 0.81% and 0.83%
against 0.8% (`runs/repairs_layout.rst`). The partition flow of 3378fc7
makes the mends of those four in its tree and global route stages; its run
pipe-31 reached a global route at -23.3 ps of setup and +10.7 ps of hold
with no clock pin over 60 ps, but its detailed route kept six markers from
pass 36 to pass 52 and was stopped unfinished. Run pipe-32 routed from the
same global route to the same six markers at pass 35, all in the
south-west corner beside a strap pair of the core among the packet
inputs' hold buffers; a step that moved the cells at the markers and
routed their nets again left 20 and is not part of the flow
(`runs/final_closure.rst`).
The top on pipe-28, run quad-35 (flow of c359a0f, with the shift budget of
`scan_en` split between the levels), passes every check of a whole
sign-off run but levels, which is open because the partition fails
(SIGNOFF OPEN, 28 passed); its own sign-off now times `scan_en` into the
partitions in mode shift (+3,266.7 ps at SS). Flat timing across both
levels misses by -3.0 ps of setup and -6.8 ps of hold in mode func; in mode
shift it passes setup at SS (+628.8 ps, where quad-34 missed by 766.9 ps on
`scan_en`) and misses hold at FF by the same -6.8 ps. Release 1.0 (tag `v1.0`, commit 414ea0b, runs
pipe-23 and quad-27, `runs/release_1_0.rst`) is the last release, and the
last sign-off passes are of the RTL before the repairs: the partition, run
pipe-24 (flow of 61c6351), gave SIGNOFF PASS with 28 checks passing
(`runs/tenth_closure_pass.rst`). No clean-clone `make signoff` was run on
these commits.

## Targets and results

Layout figures are from run pipe-24 and run quad-31 (on pipe-24), each
from its sign-off run and of the RTL before the repairs, unless the line
names another run. Figures of runs pipe-28, quad-34 and quad-35 (both on
pipe-28) are of the repaired RTL.

| target | specification | measured | run |
|---|---|---|---|
| clock, partition | 888.8 ps at SS; hold at SS, TT, FF | setup +3.4 ps at SS; hold +8.3 ps at FF: every timing item passes | pipe-24 (61c6351) |
| clock, top | 888.8 ps at SS; hold at SS, TT, FF | every timing item passes in modes func and shift at SS, TT and FF: setup +5.5 ps at SS, hold +1.6 ps at FF; mode shift +628.8 ps at SS, `scan_en` into the partitions +3,266.7 ps | quad-35 (c359a0f) on pipe-28 |
| flat timing, both levels | no violation | func: setup -3.0 ps at SS (`u_pipe0`'s `rpt_valid` through the top's report logic into `u_pipe4`'s `rpt_ready` and its spare gate; the partitions' packet inputs -1.8 ps), hold -6.8 ps at FF (the partitions' `out_sop`, `out_eop` from `mac*_ready`); shift: setup +628.8 ps at SS (quad-34: -766.9 ps on `scan_en`), hold -6.8 ps at FF as in mode func | `make flat-timing`, quad-35 (c359a0f) with pipe-28 (3219b84) |
| throughput | 576 Gb/s per pipeline, one beat a cycle | 576.00 Gb/s | sign-off bench, pipe-24 (61c6351) and quad-31 (109fb91) |
| first-beat latency | at most 11 cycles | 9 idle, 10 with every packet overflowing | bench runs `workload`, `insert`, commit a5ecb3e |
| partition outline | at most 13,700 um2 | 13,672 um2 (148.608 x 92 um) | pipe-24 (61c6351) |
| top outline | at most 160,000 um2 | 155,098 um2 (680.256 x 228 um) | quad-31 (109fb91) |
| partition size | about 26,000 cells | 30,713 at synthesis | pipe-28 (3219b84) |
| partition, repaired RTL | SIGNOFF PASS | SIGNOFF FAIL, 24 passed: setup +9.1 ps, hold -1.7 ps at FF on 1 endpoint, clock-pin slew 94.0 ps at TT on 1 pin, signal slew on 28 pins, IR 0.81% / 0.83% | pipe-28 (3219b84) |
| top size | about 14,000 cells | 14,913 at synthesis | quad-33 (493e1d2) |
| starting utilization | 48% in the partition | 48.4% at the outline's 13,672 um2 (48% would need 13,791 um2, over the outline) | pipe-28 (3219b84) |
| port register spread | 5% of the period (44.4 ps) | partition passes; top 42.1 ps at SS, clocks check passes at every corner (quad-34: 39.0 ps) | pipe-28 (3219b84); quad-35 (c359a0f) |
| clock-pin slew | 60 ps at TT | partition 94.0 ps on 1 of 8,968 pins; top passes (28.1 ps) | pipe-28 (3219b84); quad-35 (c359a0f) |
| routing, DRC, LVS | no violation beyond a stock block's | partition: routing, DRC and LVS pass; top: routing (0 router markers), DRC and LVS pass | pipe-28 (3219b84); quad-35 (c359a0f) |
| static IR drop | 3% per rail at 1.25 times peak | partition VDD 0.81%, VSS 0.83% (over its 0.8% share; 0.69% and 0.66% in run pipe-30, not kept); top 0.72% and 0.91% (within its 1.6%); `make ir-sum`: 1.92% VDD and 2.18% VSS at 1.25 times peak against 3%, failing only for the partition's share; estimates, since the macros have typical views only and no power model | sign-off ir, pipe-28 (3219b84) and quad-35 (c359a0f) |
| SLVT share | at most 28% of cells | top 18.7%, partition 3.2%, whole block 4.5% | `make check-targets`, quad-31 (109fb91) with pipe-24 (61c6351) |
| partition route time | detailed route within 1 hour on 8 threads | 111.4 minutes, 0 violations after 30 passes (pipe-24: 99.5, pipe-23: 61); pipe-31 (3378fc7) did not end: 6 markers from pass 36, stopped in pass 52 after 4.4 hours, its last 80 minutes at the lowest priority beside the top; pipe-32 (365f506): 37 passes in 125 minutes on 12 threads, 6 markers | pipe-28 (3219b84), pipe-31 (3378fc7), pipe-32 (365f506) |
| `make signoff` from nothing | within about five hours | 2 h 45.6 min; not measured again | release 1.0 |
| coverage | 90% of lines and branches | partition 99.5% and 99.6%; top 100.0% and 99.5% | `signoff run --only ...coverage` in CI, commit ec766d1 |
| mutants | 85% of 30, 70% of 20 in control | 100% of the draw and of the control mutants at both levels | `signoff run --only ...mutants` in CI, commit ec766d1 |
| gate-level simulation, BIST | bench on the final netlists; march test over all 32 macros | partition's and top's gatesim pass; `make bist-gls-quad` and `make bist-fault-gls` pass on quad-35; `bist-fault-rtl` passes on quad-33 | pipe-28 (3219b84) with quad-35 (c359a0f) |
| scan | every register in a chain, flushed on the final netlists | all chains flush (`make scan-flush-pipe scan-flush-quad`); `make scan-static` passes (8,968 and 4,787 scan flops) | pipe-28 (3219b84), quad-35 (c359a0f) |
| four-state after reset | no control output unknown | `make four-state-pipe four-state-quad` pass | pipe-28 (3219b84), quad-35 (c359a0f) |

## Signed off and open

Nothing of the repaired RTL is signed off. The partition of the RTL before
the repairs (run pipe-24) gave SIGNOFF PASS. Each open item of the last
sign-off runs has a row in `signoff/pending`:

- Partition of the repaired RTL (pipe-28), SIGNOFF FAIL with 24 passed:
  slack (hold -1.7 ps at FF, `in_data[466]` to `u_input.skid_fields[553]`;
  setup +9.1 ps), clocks (94.0 ps at TT on `u_stats.stage1_random[15]`),
  electrical (28 pins of the scan-enable net over 320 ps at FF) and ir
  (0.81% and 0.83% against 0.8%, at the macros' clock buffers). The causes
  are found (`runs/closing_repairs.rst`): the scan-enable net is repaired
  only on the placement's wires, since case analysis keeps
  `repair_design` off it later; the macros' clock buffers stand at the open
  end of a rail segment beside their memories, 2.3 um from its first strap
  pair; the slow clock leaf has registers on both sides of a memory; and
  the global route stage's last round repaired setup and not hold
  (`runs/final_closure.rst`). Two ECOs
  with these mends on pipe-28's route were not kept (the whole block routed
  again, run pipe-30: IR passes at 0.69% and 0.66%, but setup -86.6 ps,
  hold -24.0 ps and 86 slew misses). The flow of 3378fc7 makes the mends in
  its tree and global route stages: run pipe-31's global route had no
  overflow, -23.3 ps of setup, +10.7 ps of hold and no clock pin over 60 ps,
  but its detailed route held six markers (M2 end-of-line, M3 spacing) from
  pass 36 to pass 52 and was stopped there, unfinished and without a routed
  database. Run pipe-32 (365f506, from the same global route) routed pass
  by pass as pipe-31 and placed the six at pass 35: two M3 spacing markers
  against VSS and four M2 end-of-line markers at
  `u_stats.u_reports.rpt_data[64]`, all in the south-west corner beside
  the core's strap pair at x 19.4 to 19.7 um, where 173 of the 397 cells
  reaching into a 9 by 6 um window are hold buffers of the packet inputs (pipe-28, which
  routed clean: 170 of 395). A step that moved the cells at the markers
  and routed their nets again ended its first round with 20 markers, and
  in a session of its own stopped on DRT-1231 and DRT-0206; it is not part
  of the flow, and the router ends at pass 36 (`runs/final_closure.rst`).
  Next: fewer cells in that corner. Trial pipe-33
  (`runs/patches/pipe-33.patch`, stopped after global route) lets the hold
  repair take the kit's delay cells, which the `*xp*` rule of
  `set_dont_use` keeps out: 8,786 hold cells in place of 15,220, 108 of
  326 cells in the markers' window, setup 0.0 ps at global route (pipe-31:
  -23.3 ps), but hold -0.1 ps and one clock leaf at 115.1 ps at SS (its
  global route on M2 and M3, where pipe-31's took M5 and M6), so it is not
  in the flow yet. Then the partition, its views and the top again.
- Top on pipe-28 (quad-35): levels fails because the partition fails;
  every other check of its whole sign-off run passes
  (`runs/final_closure.rst`).
- Flat timing (quad-35 with pipe-28) misses in mode func: -3.0 ps of setup
  at SS on `u_pipe0`'s `rpt_valid` through the top's report logic into
  `u_pipe4`'s `rpt_ready` and its spare clock gate, a path from one
  partition's register through the top's gates into another partition,
  which the top's own sign-off times through the views and passes, and
  -1.8 ps on the partitions' packet inputs; -6.8 ps of hold at FF into the partitions'
  `out_sop` and `out_eop` from `mac*_ready`, whose partition budget has a
  minimum of 0 where the packet inputs have -15 ps for the top's port
  buffer and clock offset. Timed flat (quad-35 with pipe-28, a probe
  outside the project's checks) with the eight `mac*_ready` port
  buffers as `BUFx4_ASAP7_75t_R` in place of the SL flavour, the worst of
  these reads -2.4 ps (with `BUFx2_ASAP7_75t_R`, -5.7 ps), so the mend is
  the partition's budget of -15 ps on `out_ready`, which needs the
  partition's tree, global route and route again; it is not made. Mode shift misses the same hold at FF and
  passes setup (+628.8 ps at SS): the split
  of `scan_en`'s budget (6,000 ps at the partition, 2,000 ps for the top's
  tree) and its own net to the partitions took the miss of -766.9 ps on
  quad-34 away.
- The partition's detailed route took 111.4 minutes in pipe-28, past the
  hour of the routability review; pipe-31's had not ended after 4.4 hours,
  and pipe-32's ended at its pass limit of 36 after 125 minutes with six
  markers.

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
