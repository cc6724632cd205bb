Fifth closure pass
==================

The machine was replaced again and its build folder was empty, so both
levels were rebuilt from committed files (runs pipe-16 and quad-13). The
pass took up the routers of both levels, which had stopped after four
passes (3,974 markers in the partition, 3,777 at the top), and the
partition's ECO, whose router had stopped with DRT-1231. Threads: 8 for the
partition's stages up to global route and 12 for its router and ECO, 4 for
the top's stages and 12 for its router, 8 for each sign-off run.

Partition router passes, run pipe-16
------------------------------------

The partition's route stage let the router go on to its twentieth pass
(four before). Synthesis, placement, tree and global route were those of
pipe-15 and gave the same figures (global route +4.3 ps setup, +10.7 ps
hold, no overflow). The router's passes on 12 threads, from the stage's
log (``[INFO DRT-0199] Number of violations``):

.. list-table::
   :header-rows: 1

   * - passes
     - markers after the last
     - minutes
   * - 1 to 4
     - 25,088, 8,391, 7,589, 3,974
     - 35.6
   * - 5 to 10
     - 3,404, 2,935, 2,720, 2,562, 2,451, 2,420
     - 23.6
   * - 11 to 17
     - 1,580, 1,389, 1,339, 1,318, 1,280, 1,231, 1,173
     - 61.2
   * - 18 to 20
     - 2,895, 1,302, 1,153
     - 50.7

The stage took 10,422 s. The eighteenth pass rips up wider regions and
raised the count to 2,895, and the last two took 22 and 23 minutes to
bring it back to 1,153. The markers left::

  Viol/Layer          M1     M2     M3     V3     M4     V4     M5     V5     M6
  CutSpcTbl            0      0      0      1      0      4      0     44      0
  EOL                  0      0      0      0      2      0     27      0      5
  Metal Spacing        0      0      8      0     25      0     80      0     30
  Rect Only            0      0      0      0    138      0    210      0      0
  Short                0      0      0      0    157      0     48     21    156
  eolKeepOut           0      0      1      0     11      0    103      0     75

Read from ``6_route_drc.rpt``, every one of the 348 Rect Only markers lies
on a clock net (``clknet_1_1__leaf_u_stats.stage4_clk`` has 33), so they
come from the clock nets' rule of twice the default width, which the
router cannot draw as plain rectangles at a bend. 258 of the 361 shorts lie
at x 20 to 40 um and y 60 to 80 um, at the pin edge of the statistics depth
memory (``u_stats.u_stat_depth.u_macro``, placed at x 29.2 um, FN), most of
the others at the count memory's (x 96.1 um). The shorts are a floorplan
matter (pin access at the macros' pin edges), the Rect Only markers a
matter of the clock rule; neither is cleared by more passes.

Partition ECO
-------------

Before the ECO, the routed partition read -14.7 ps of setup and -8.8 ps of
hold (pipe-15: -0.9 and -1.8 at sign-off), since the longer route has more
detours. The ECO edited 152 cells and added 131, and took up 2,827 nets
with their neighbours. The ECO was first tried with a version of the
stage that caught the router's error, took up the wires of the named pin's
net, gave it back its guides and ran the router again. It did not help:
the router stopped in its first pass with::

  [ERROR DRT-1231] Pin PIN/out_data[476] does not have access point
  [ERROR DRT-1231] Pin PIN/out_data[379] does not have access point
  [ERROR DRT-1231] Pin PIN/out_data[346] does not have access point
  [ERROR DRT-1231] Pin PIN/out_data[102] does not have access point

raised in its worker threads, which ended the OpenROAD session rather than
the command, so no Tcl ``catch`` sees it. The pins are the partition's own
output ports this time, not cell pins. That version of the stage was not
kept; the final stage reads the route stage's database as before, and the
ECO stays outside the chain to GDS.

A second try, on a copy of the routed database outside the build folder
with the repairs of the committed stage, held the 1,482 nets of the
partition's ports and their cells (``set_dont_touch``), so that no port
net was taken up. It edited 155 cells, added 134, and the router stopped
on the same four pins in its first pass. A third try also took up the
wires of those four nets, as the closing section of the sign-off command's
help advise for DRT-1231; the router then stopped on the next pins of the
same groups, ``out_data[478]``, ``[380]``, ``[348]`` and ``[105]``. All
eight pins lie at x 123.608 um, inside the die on the east stub zone (y
3.4 to 75.0 um), not on its edge. The ports lose their access points in
the router's incremental run whether or not their nets change, and the
loss follows the place, not the net. Neither try was kept; the next step
is to read what the ECO places beside those four places, or to keep its
new cells out of the stub zone.

Partition sign-off, run pipe-16
-------------------------------

``signoff run signoff/telemetry_pipe.toml --record -j 8`` (570 s)::

  SIGNOFF OPEN telemetry_pipe (not signed off): 21 passed; open: routing, drc, lvs, slack, clocks, electrical
  fail setup/func/SS: -0.014675 ns, u_stats.stage3_valid to u_stats.u_config.cfg_rsp_rdata[31]/D; 1 of 18116 endpoints
  fail hold/func/FF: -0.007051 ns, u_input.skid_fields[211] to u_stats.stage1_version[3]/SI; 9 of 18116 endpoints
  fail slew/func/FF: 13 pins over; worst _38249_/A2 0.3234 ns (at most 0.32)
  fail slew/func/TT: 107.58 ps (at most 60), u_stats.stage2_queue[1]/CLK; 49 of 8881 pins over
  fail shorts: 25 shorts: in_data[57] to u_stats.u_stat_depth.write_data[26], ...

.. list-table::
   :header-rows: 1

   * - figure
     - pipe-15 (four passes)
     - pipe-16 (twenty passes)
   * - routing violations (sign-off)
     - 4,074
     - 1,274
   * - DRC violations, judged rules
     - 544 in 12 rules
     - 348 in 6 rules (292 width multiples on M4 and M5)
   * - LVS shorts
     - 231
     - 25
   * - setup at SS
     - -0.9 ps, 1 endpoint
     - -14.7 ps, 1 endpoint
   * - hold at FF
     - -1.8 ps, 3 endpoints
     - -7.1 ps, 9 endpoints
   * - slew at FF over 320 ps
     - 24 pins, 328.9 ps
     - 13 pins, 323.4 ps
   * - clock-pin slew at TT
     - 91.1 ps on 16 pins
     - 107.6 ps on 49 pins
   * - port register spread at SS
     - 26.6 ps
     - 32.1 ps
   * - IR drop, power
     - 0.77%, 40.44 mW
     - 0.77%, 40.46 mW (estimates)

The twenty passes cut the routing violations by two thirds and the shorts
by nine tenths, but cost setup and hold, which only the ECO can mend, and
nearly three hours a run. The next partition run should take the clock
rule to spacing only, alone this time (in pipe-14 it came with a split
clock leaf), and give the memories' pin edges more room, before the number
of passes is raised again.

Top router on 12 threads, run quad-13
-------------------------------------

quad-13 is the top's flow of this pass on pipe-16's views. Its router ran
after the partition's, so it took 12 threads and six passes (four passes on
4 threads in quad-12). Stage times and figures from make::

  4_place: 89 s   5_cts: 86 s   6_1_global_route: 190 s   6_route: 1678 s   6_eco: 62 s   6_final: 25 s
  global route overflow 0, worst setup slack -2.4 ps, hold -25.1 ps
  router violations 2638, packet nets 8992
  worst setup slack -49.6 ps, tns -170.2 ps, worst hold slack -17.6 ps
  after ECO: worst setup slack -9.6 ps, tns -19.0 ps, 3 endpoints; worst hold slack -14.7 ps, 150 endpoints

.. list-table::
   :header-rows: 1

   * - pass
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - markers
     - 19,231
     - 6,539
     - 6,168
     - 3,375
     - 2,909
     - 2,638
   * - minutes
     - 3.7
     - 4.2
     - 2.6
     - 6.0
     - 5.2
     - 4.2

The router left 2,638 markers against quad-12's 3,777. The ECO's 19
flavour swaps took setup from -49.6 to -9.6 ps.

The global route's hold repair reports why the top's hold stays open::

  [INFO RSZ-0046] Found 10976 endpoints with hold violations.
          0 |       0 |       0 |            0 |    +0.0% | -28.289 | -20338.709 | u_pipe5/in_data[151]
      final |       0 |    1085 |            0 |    +0.4% | -28.289 | -18636.492 | u_pipe5/in_data[151]
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Its worst endpoints are partition inputs on the packet buses, whose nets
the top draws as fixed M7 wires and holds with ``set_dont_touch``, so no
hold buffer can go on them.

Top sign-off checks, run quad-13
--------------------------------

``signoff run signoff/telemetry_quad.toml -j 8 --only`` every check but
drc, lvs and mutants (mutants run in CI), with ``--only drc -j 3`` and
``--only lvs -j 1`` beside it, each in its own folder::

  OPEN  slack        output_setup/func/SS: -0.013447 ns, u_export_packer.g_read_copy[9].copy to exp_data[316]; 5 of 4770 endpoints
                     hold/func/FF: -0.013271 ns, tm0_qdepth[4] to u_pipe0/in_qdepth[4]; 117 of 15595 endpoints (shift the same)
  OPEN  electrical   slew/func/SS: 53 pins over; worst _19964_/C2 0.4147 ns (at most 0.32)
                     capacitance/func/SS: 2 pins over; worst _16176_/Y 24.19 fF (at most 23.04)
                     port_buffers: 8992 ports meet logic with no buffer or pad between
  OPEN  routing      4 of 33 items passed (2,587 violations, 2,586 of them at y 100 to 116 um)
  OPEN  clocks       slew/func/TT: 118.17 ps (at most 60), u_node1.out_data[31]/CLK; 33 of 4779 pins over
  OPEN  levels       the partition's run does not pass
  PASS  lock, size, structure, design, crossings, equiv, parasitics, corners, grid, placement, rtl, macros, bench, coverage, power, gatesim, ir, exceptions, constrained, sdc
  SIGNOFF PARTIAL telemetry_quad (not signed off): 20 passed; open: routing, slack, clocks, electrical, levels

The run took 1,634 s, most of it in the clocks, sdc, constrained and
exceptions checks. The port registers lie within 27.7 ps of their mean at
SS (46.8 ps on quad-10), which passes; IR drop is 0.55% per rail, and
coverage 100.0% of lines and 99.5% of branches.

The worst hold path, from the sign-off report at FF: the traffic manager's
input reaches ``u_pipe0/in_qdepth[4]`` at 408.7 ps, counted from the top's
register clock at 402.0 ps, while the partition's clock pin sees the edge
at 292.5 ps and its FF view asks for 121.4 ps of hold there. The
partition's own budget puts the minimum arrival of its packet inputs at its
mean register clock (``set_input_delay -min 0`` from ``at_mean_arrival``),
157 ps after its clock pin at FF, and its hold repair pads its inputs only
that far; the top delivers them 41 ps earlier. The packet nets at the top
are drawn wires, so the padding belongs inside the partition: its input
budget would need a negative minimum that covers the top's offset at FF.
The trial below (pipe-17) tried it.

The drc check (``--only drc -j 3``, 4,320 s) ended with its first result
on the top since quad-7::

  OPEN  drc          3 of 20 items passed, 4320 s
        fail rule/M4.W.3: 689 of 'M4 vertical width may not be an even integer multiple of its minimum width'
        fail rule/M4.AUX.3: 675 of 'M4 may not bend' at (92.05, 108.00) in telemetry_quad ...
        fail rule/M4.S.1: 530 of 'Min. vertical spacing between M4 : 24nm' at (92.10, ...
        note: the deck ran on 304 of the die's 1518 windows; --seed draws others

2,504 markers in 17 rules (quad-7: 6,129 in 19). The first markers that
the check lists for the bends and spacings lie in the spine beside column
0, where the routing violations are, and width multiples lie inside the
partitions too, whose clock nets keep the double-width rule. The markers
were not counted by place.

The lvs check, tried again as the sign-off command's help on closing asks
for every ``tool:`` row, was run in a memory group of 26 GB so that the
checks beside it could finish. ``/usr/bin/time -v`` gave::

  Command terminated by signal 9
  Elapsed (wall clock) time (h:mm:ss or m:ss): 8:48.69
  Maximum resident set size (kbytes): 27267252

The project's checks
--------------------

Run by make on pipe-16 and quad-13, each as ``make signoff`` runs it:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``scan-flush-pipe``, ``scan-flush-quad``
     - pass: 4 partition chains, 35 top chains (the partitions' 32 and the top's 2,354, 2,355 and 70 flops), 0 errors
   * - ``four-state-pipe``, ``four-state-quad``
     - pass: 6 and 39 control outputs over 64 cycles, 0 unknown
   * - ``clock-report-pipe``, ``clock-report-quad``
     - partition registers 228.7 to 307.4 ps at SS, port registers within 34.7 ps of their mean; top registers 614.0 to 771.9 ps, port registers within 40.0 ps, partition clock pins 415.8 to 432.3 ps
   * - ``check-targets``
     - pass: utilization 47.91%, channels 11.52 um, no metal in the M6 bands, M8 and M9 power only, SLVT 3.5% (partition), 6.2% (top)
   * - ``top-connectivity``
     - fail: 108 short clusters joining 879 nets, no open, 8 drawn shapes inside standard cells (quad-10: 94 clusters)
   * - ``ir-sum``
     - pass: VDD 1.65%, VSS 1.66% at 1.25 times peak against 3% (top 0.55%, partition 0.77% at peak; estimates)
   * - ``flat-timing``
     - fail: func at SS -31.1 ps setup, -44.7 ps hold; func at FF -30.0 ps hold; shift at SS passes; shift at FF -6.0 ps hold

The flat hold misses are the same inputs as the top's: ``tm0_ts[15]`` to
``u_pipe0/u_input.skid_fields[15]``, whose register sits behind the input
skid's clock gate and three buffers, 119 ps after the flat mean register
clock that the top's input budget counts from.

Partition input budget trial, pipe-17
-------------------------------------

To take the top's and the flat hold misses into the partition, a trial in
a separate work tree and build folder set the partition's minimum input
delay on the packet inputs to -50 ps and its minimum output delay on the
spine outputs to -30 ps (``constraints/telemetry_pipe_ports.sdc``; not
committed), and was judged after the tree stage. Placement was the same as
pipe-16's (-12.6 ps setup before the tree). After the tree stage's repair:

.. list-table::
   :header-rows: 1

   * - after the tree stage
     - pipe-16
     - pipe-17 trial
   * - worst setup slack
     - +8.3 ps
     - -86.0 ps
   * - worst hold slack
     - +6.1 ps
     - -48.9 ps
   * - design area
     - 7,342 um2
     - 7,542 um2

The hold repair found 7,566 endpoints within its margin (pipe-16: 7,357,
all repaired with 5,435 buffers and 10% of area); in the trial it took 13%
of area, left -51.7 ps on the input skid registers, and setup broke on the
padded input paths::

  [INFO RSZ-0046] Found 7566 endpoints with hold violations.
          0 |       0 |       0 |            0 |    +0.0% | -75.066 | -90690.883 | u_input.skid_fields[315]$_DFF_P_/D
      final |       0 |       5 |            0 |   +13.0% | -51.728 | -70.356 | u_input.skid_fields[86]$_DFF_P_/D

The trial was stopped in its global route. A minimum delay in the SDC
holds at every corner, but the top's miss exists at FF only, and padding
for FF costs about twice as much delay at SS. On average the top's tree
does balance the partitions' registers to its own at both corners (from
the clock reports: 695.7 against 681.7 ps at SS, 427.8 against 427.2 ps at
FF). The 41 ps come from the top's input budget, whose reference register
(``u_cfg_decoder.wait_count[12]``, 402.0 ps at FF) lies 25 ps before the
top's mean, and from the late derate on the capture clock, which puts the
partition's clock pin at 292.5 ps against 265 to 277 ps without it. The
fix needs either a budget in the partition well below 50 ps with the
setup of its input paths watched, or a top input reference nearer the
partitions' registers, and is left for the next pass.

Not run in this pass
--------------------

- ``make signoff`` from start to end in one command: with twenty routing
  passes the partition alone takes about three and a half hours to GDS, so
  the steps were run one by one, each as the target runs it.
- The top's mutants (run in CI).

Next
----

- The top's hold on the packet inputs: a smaller minimum input budget in
  the partition, judged at its tree stage (-50 ps cost 86 ps of setup in
  the pipe-17 trial), or a top input reference nearer the partitions'
  registers.
- Partition clock rule to spacing only, alone (the Rect Only markers and
  the width-multiple DRC), and more room at the memories' pin edges (the
  shorts), then the number of routing passes again.
- Partition ECO: read what the ECO places beside the four ``out_data``
  pin groups at x 123.608 um, or keep its new cells out of the stub zone.
