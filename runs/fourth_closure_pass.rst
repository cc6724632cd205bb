Fourth closure pass
===================

This pass took up the top's misses of quad-10's sign-off (``u_time``,
``exp_data``, the decoder's word gate and hold at FF), the clock rule
behind part of the partition's DRC, and then rebuilt both levels from an
empty build folder on a new machine. The runs are pipe-14 (stopped at
global route), quad-11, pipe-15 and quad-12. Threads: 4 for every stage of
the top, 8 for the partition's stages up to global route and 12 for its
router and ECO, 8 for the sign-off runs.

The working folders of pipe-14 and quad-11 (databases, logs and reports)
were lost with the machine they ran on before their record was written;
their figures below are those read off their logs and the sign-off
command's output while they ran, and no excerpt of their reports can be
given.

Top RTL after quad-10's sign-off, run quad-11
---------------------------------------------

Three RTL changes after the freeze, each named with its reason in commit
d32b642:

- ``quad_time``: the sample and base registers load through an enable on
  the free clock instead of two clock gates, which clocked them up to
  124 ps after the difference registers (``u_time.diff_far`` -54.2 ps in
  quad-10's sign-off). ``diff_far`` now tests bits 62 to 5 of the
  difference for zero without a carry chain. A SAT proof over all inputs
  (Yosys ``sat -prove``) showed the new expression equal to the old one,
  and the same proof failed on a variant with one bit left out of the test.
- ``quad_export_packer``: 16 kept copies of the read slot register, each
  selecting 32 bits of ``exp_data`` (256 outputs at -31.0 ps behind one
  select register).
- ``quad_cfg_decoder``: the word gate opens on every accepted word, and
  every use of the word registers is qualified by ``word_valid``.

The top's global route repairs hold to a margin of 30 ps (10 before), for
quad-10's -13.4 ps at FF. The bench passes 16 of 16, with coverage. The
first mutant draw on d32b642 left a fault in ``u_time.far_bits`` alive,
since the time of day advanced at the core time's rate; ``reset_tod`` now
ends with the time of day at half speed, and successive ``TIME_NOW`` reads
and report times must never decrease (commit a9ceaac). The mutant then
fails ``reset_tod``, and the whole draw passes 30 of 30, control 19 of 20;
the control survivor is argued equivalent in the verification plan.

quad-11 (on pipe-12's views; synthesis 14,862 cells, 4,779 flops, 42
clock gates):

.. list-table::
   :header-rows: 1

   * - stage
     - quad-11
     - quad-10
   * - placement
     - -2.2 ps setup
     - -8.8 ps
   * - clock tree
     - +0.6 ps setup, -21.6 ps hold
     - -3.4, -17.1
   * - global route (no overflow)
     - -13.9 ps setup, -13.5 ps hold
     - -9.5 after repair
   * - route (4 passes, 4,159 s)
     - -48.2 ps (``u_cfg_decoder.state[4]`` to ``u_out_data_gate``),
       3,490 router markers, 2,987 of them at x 80 to 120 um in the spine
     - 2,557 markers
   * - ECO (47 flavour swaps, no new wire)
     - -17.6 ps on 3 endpoints, hold -5.8 ps
     - 105 swaps
   * - sign-off, setup at SS
     - registers pass; outputs -26.0 ps on 7 ``exp_data``
       (``g_read_copy[9]`` to ``exp_data[316]``)
     - -54.2 ps registers, -31.0 ps on 256 outputs
   * - sign-off, hold
     - -6.3 ps at FF on 52 endpoints, -3.4 ps at TT on 4
       (``tm5_ts[25]`` into ``u_pipe5``)
     - -13.4 ps at FF on 84
   * - sign-off, slew and capacitance
     - 53 pins at SS (worst 405 ps), 11 at FF; 3 pins over capacitance
     - 42 pins at SS, 1 over capacitance

quad-11's sign-off checks (``--only`` every check but drc, lvs and the
whole run's own items) passed lock, size, structure, placement, equiv,
parasitics, corners, crossings, grid, rtl, macros, gatesim (24 of 24),
power and ir; slack, electrical (with ``port_buffers``: 8,992 packet-bus
ports meet partition pins with no buffer between, as on quad-10) and
routing stayed open. Its drc run had not ended when the machine was lost.
Flat timing on quad-11 and pipe-12 (``make flat-timing``): func -18.9 ps
setup at SS (``exp_data[316]``), hold -23.7 ps at SS and -25.1 ps at FF.
The flat hold figures are worse than the top's own sign-off figures
(-6.3 ps); the worst flat hold path was not read before the machine was
lost.

Clock rule and the stage 2 leaf, run pipe-14
--------------------------------------------

Of pipe-12's 629 DRC violations, 232 'M4 width multiples' (M4.W.3), 41 on
M5 (M5.W.3) and the 'may not bend' markers beside them sit on clock nets:
their rule of twice the default width gives 48 nm on M4 and M5, an even
multiple of the layer's width, which the deck forbids. Commit e382c8f gave
both levels' clock wires a rule of double spacing at the default width, and
split the partition's one long stage 2 clock leaf
(``clknet_3_6__leaf_u_stats.stage2_clk``, 105.9 um, whose pins saw 210 ps
of slew at TT) by a buffer at its centre. pipe-14's tree matched pipe-12's
(mean 296.3 ps, port registers within 28.8 ps, +11.65 ps setup, +6.04 ps
hold, 5,557 hold buffers), but its global route ended at -25.9 ps setup
against pipe-12's +9.0, and the route stage refused it (its limit is
-20 ps). The partition's tree and route stages went back to pipe-12's
(commit 00f65bb); the top keeps the spacing-only rule.

A continuation of pipe-12's router from its routed database (incremental,
8 threads) stopped at 20% of its first pass with DRT-1231 on
``u_insert.data[241]``'s scan-enable pin, as the partition's ECO had: the
router cannot resume on that database without taking up wires first.

Both levels from an empty build folder, runs pipe-15 and quad-12
----------------------------------------------------------------

The build folder was lost with the machine. Both levels were built again
by ``make final-pipe`` and ``make final-quad`` in a checkout of commit
c7d299d with an empty build folder, on a machine that ran each stage
several times faster than the one before (the partition's router: 2,082 s
for four passes on 12 threads, against 118 minutes for pipe-12).

pipe-15 (the flow of pipe-12, built in one chain from synthesis; stage
lines from its logs)::

  1_synth: 32 s        cells 30351, flops 8881, clock gates 41, slvt 7.4%
  4_place: 20 s        worst slack max -12.57
  5_cts: 107 s         port registers ss: 2203, mean latency 293.5 ps, largest offset 31.7 ps
                       worst slack max 8.29, worst slack min 6.10
  6_1_global_route: 1190 s   global route: worst setup slack 4.3 ps, hold 10.7 ps (overflow 0)
  6_route: 2082 s      router violations 3974, 0 antenna violations
  6_final: 53 s        worst slack max -0.90, worst slack min -2.78

The same scripts gave pipe-12 +9.0 ps at global route and 4,565 markers
after four passes; the new machine's runs do not repeat the old machine's
to the cell.

pipe-15's whole sign-off run (``signoff run signoff/telemetry_pipe.toml
-j 8 --record``, 10 minutes) ends SIGNOFF FAIL with 21 checks passing::

  FAIL  electrical   slew/func/FF: 24 pins over; worst _38249_/A2 0.3289 ns (at most 0.32)
  FAIL  slack        setup/func/SS: -0.000896 ns, u_stats.stage3_valid to u_stats.u_config.cfg_rsp_rdata[31]; 1 of 18116 endpoints
                     hold/func/FF: -0.001827 ns, u_input.skid_fields[211] to u_stats.stage1_version[3]/SI; 3 of 18116 endpoints
  OPEN  lvs          231 shorts (pipe-12: 274)
  OPEN  clocks       slew/func/TT: 91.059 ps (at most 60), u_stats.stage2_depth[12]/CLK; 16 of 8881 pins over (pipe-12: 209.8 ps on 29)
                     port_skew/func/SS: 0.026587 ns (at most 0.04444)
  OPEN  routing      4 of 35 items passed; 4,074 violations (pipe-12: 4,608)
  OPEN  drc          3 of 15 items passed; 544 violations in 12 rules (231 M4.W.3, 146 M4.AUX.3, 59 M5.W.3)
  PASS  ir           drop/VDD 0.76686 % (at most 0.8), drop/VSS 0.77157 %
  PASS  bench, coverage, mutants, gatesim (24 of 24), equiv, rtl, power (40.44 mW at TT, an estimate), ...

Its figures are in ``runs/signoff.csv``. The misses of setup and hold are
each under 2 ps, on 1 and 3 endpoints, and the slew on 24 pins at FF is
9 ps over; they are the ECO stage's work (below).

The partition's ECO on pipe-15 (``make eco-pipe``: extraction in its own
session, 65 cells edited, 50 added, 1,449 nets taken up with their
neighbours) stopped in its router with ``[ERROR DRT-1231] Pin
g_stage[2].u_stage.beat[357]$_DFF_P_/SE does not have access point``, as
on pipe-12. The stage stays outside the chain to GDS, and the misses above
stay open.

quad-12 (the top's flow of e382c8f and RTL of d32b642, on pipe-15's views;
stage times from make)::

  4_place: 92 s   5_cts: 86 s   6_1_global_route: 221 s   6_route: 2354 s   6_eco: 66 s
  global route: overflow 0, worst setup slack -2.2 ps, hold -24.8 ps
  [INFO DRT-0199]   Number of violations = 3777.
  ECO  0* ... -49.247 ... 14 | u_cfg_decoder.u_out_data_gate.u_icg/ENA
  ECO final  15 VT swaps  -6.568 ... 3 | exp_data[316]

Its sign-off checks (``signoff run signoff/telemetry_quad.toml --only
lock,size,structure,placement,equiv,parasitics,corners,crossings,grid,rtl,macros,power,ir,slack,clocks,electrical,sdc,constrained,exceptions,routing
-j 8``)::

  OPEN  slack        output_setup/func/SS: -0.010079 ns, u_export_packer.g_read_copy[9].copy to exp_data[316]; 3 of 4770 endpoints
                     hold/func/FF: -0.014422 ns, u_pipe1/rpt_data[28] to u_node1.out_data[28]/D; 64 of 15595 endpoints (shift the same)
  OPEN  electrical   slew/func/SS: 46 pins over; worst _19964_/C2 0.4165 ns (at most 0.32)
                     capacitance/func/SS: 2 pins over; worst _16176_/Y 24.26 fF (at most 23.04)
                     port_buffers: 8992 ports meet logic with no buffer or pad between
  OPEN  routing      4 of 33 items passed
  PASS  lock, size, structure, crossings, equiv, placement, parasitics, corners, grid, macros, rtl, power, ir

Register setup passes at every corner, and output setup improved from
-26.0 ps on quad-11 to -10.1 ps. Hold at FF is worse (-14.4 ps on 64
endpoints against -6.3 on 52): the report data from the partitions into
the spine nodes, where global route left -24.8 ps after repair with its
30 ps margin. The first attempt of these checks stopped at once on every
timed check: ``make final-quad`` does not build the partition's TT view,
which the sign-off reads; ``make layouts`` (and so ``make signoff``) now
builds it (``views-quad``).

Not run in this pass
--------------------

- The top's clocks, sdc, constrained and exceptions checks on quad-12 had
  not ended when this record was written; gatesim, drc and lvs were not
  run on quad-12.
- The project's own checks (flat timing, scan flush, four-state,
  connectivity, targets, clock report, IR sum) were not run on pipe-15 or
  quad-12; their latest figures are quad-11's and quad-10's.
- ``make signoff`` from start to end in one command.
