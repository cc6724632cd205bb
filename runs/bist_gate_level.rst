Memory test on the final netlists (pipe-18, quad-15)
====================================================

The March C- test of all 32 macros was run through gates on the final
netlists of runs pipe-18 (the partition after its ECO) and quad-15 (the top,
with the partitions as instances of ``telemetry_pipe``). The targets were
run at commit f5b48e4, again from an empty simulation folder while the
script took its form of commit 82df2ee (the cell models and the build
command stayed the same), and a last time at 82df2ee on those builds, each
time with the same lines and results. The netlists were read from copies of those runs' ``6_final.v`` through
``PIPE_NETLIST`` and ``QUAD_NETLIST``, because this build folder holds no
layout. The targets were run on their own, outside ``make signoff``:

::

  make bist-gls bist-fault-rtl bist-fault-gls test-bist-check \
      PIPE_NETLIST=.../pipe/6_final.v QUAD_NETLIST=.../quad/6_final.v

How the netlists were simulated before
--------------------------------------

The sign-off command's gate-level check builds the bench with Verilator and
models the kit's cells from Liberty with no delay. For the partition it puts
the flattened partition netlist in all eight places of the top's RTL. For
the top it compiles the flattened top netlist with the partition's RTL
(23 files of ``rtl/pipe`` on its command line), as its levels rule states.
Every run passed both ways on pipe-18 and quad-15, but no run had put all 32
macros behind the gates of both levels at once.

The project's own netlist checks (scan flush, four-state) run in Icarus with
the kit's Verilog models. The four-state check of pipe-18 took 5 s in vvp
for about 250 cycles of one partition. Scaled to the 20,227 cycles of the
``bist`` run on the top and eight partitions, that would be about an hour (an estimate,
not run), so the memory test is built with Verilator like the bench. It
reads the kit's combinational cells from the same Verilog models as the
Icarus checks. Verilator has no UDPs, so ``scripts/bist_sim.py`` writes the
scan flop and the clock gate again with their function, the gate's latch
open while ``CLK`` is low. The macros use the project's models in
``tb/models``, as in both checks above.

Result
------

On the top's netlist with the partition's netlist in every place, the bench
passes and prints, for each test, how long ``tm<n>_ready`` was held and the
pass bits read from ``BIST``:

::

  memory test pipe 2: tm2_ready low for 1415 cycles from cycle 500, 10 cycles after the start request
  memory test pipe 2: done, read at cycle 1928, pass u_stat_depth 1 u_stat_bytes 1 u_stat_count 1 u_profile 1
  memory test pipe 5: tm5_ready low for 1415 cycles from cycle 549, 9 cycles after the start request
  memory test pipe 5: done, read at cycle 1996, pass u_stat_depth 1 u_stat_bytes 1 u_stat_count 1 u_profile 1
  memory test pipe 0: tm0_ready low for 1410 cycles from cycle 3676, 8 cycles after the start request
  memory test pipe 0: done, read at cycle 5092, pass u_stat_depth 1 u_stat_bytes 1 u_stat_count 1 u_profile 1
  memory test pipe 1: tm1_ready low for 1410 cycles from cycle 3715, 9 cycles after the start request
  memory test pipe 1: done, read at cycle 5160, pass u_stat_depth 1 u_stat_bytes 1 u_stat_count 1 u_profile 1
  memory test pipe 2: tm2_ready low for 1410 cycles from cycle 3760, 10 cycles after the start request
  memory test pipe 2: done, read at cycle 5176, pass u_stat_depth 1 u_stat_bytes 1 u_stat_count 1 u_profile 1
  memory test pipe 3: tm3_ready low for 1410 cycles from cycle 3811, 11 cycles after the start request
  memory test pipe 3: done, read at cycle 5252, pass u_stat_depth 1 u_stat_bytes 1 u_stat_count 1 u_profile 1
  memory test pipe 4: tm4_ready low for 1410 cycles from cycle 3864, 8 cycles after the start request
  memory test pipe 5: tm5_ready low for 1410 cycles from cycle 3903, 9 cycles after the start request
  memory test pipe 4: done, read at cycle 5316, pass u_stat_depth 1 u_stat_bytes 1 u_stat_count 1 u_profile 1
  memory test pipe 5: done, read at cycle 5330, pass u_stat_depth 1 u_stat_bytes 1 u_stat_count 1 u_profile 1
  memory test pipe 6: tm6_ready low for 1410 cycles from cycle 3948, 10 cycles after the start request
  memory test pipe 6: done, read at cycle 5402, pass u_stat_depth 1 u_stat_bytes 1 u_stat_count 1 u_profile 1
  memory test pipe 7: tm7_ready low for 1410 cycles from cycle 3999, 11 cycles after the start request
  memory test pipe 7: done, read at cycle 5420, pass u_stat_depth 1 u_stat_bytes 1 u_stat_count 1 u_profile 1
  checked 2160 packets, 0 reports and 848 configuration responses
  FIGURE cycles 20227
  BENCH PASS
  MEMORY TEST PASS (quad, no fault): 10 tests on 8 partitions, log build/sim/bist_quad/clean.log

The first two tests start under back-to-back minimum packets, and their
drain adds five cycles. The eight others start in idle partitions and last
1,410 cycles, the figure that the interface specification now gives: ten
accesses per address of the March elements, one per cycle because
``u_profile`` is single-port (1,280 cycles), the initialization (128) and two
cycles of the drain check. The partition netlist in the top's RTL and the
RTL itself print the same lines, cycle for cycle.

.. list-table::
   :header-rows: 1

   * - configuration
     - gates
     - tests with every pass bit set
     - idle test (cycles)
     - build (s)
     - run (s)
   * - RTL
     - none
     - 10 of 10
     - 1,410
     - 48
     - 0.9
   * - partition netlist in the top's RTL (``bist-gls-pipe``)
     - 8 partitions, 32 macros
     - 10 of 10
     - 1,410
     - 192
     - 1.9
   * - top netlist with the partition netlists (``bist-gls-quad``)
     - top and 8 partitions, 32 macros
     - 10 of 10
     - 1,410
     - 216
     - 1.5

The four targets took 7.8 minutes together from an empty folder, most of
it in the three Verilator builds on two cores, and 11 s when the builds are
current, so all four are in ``SIGNOFF_CHECKS``. Build and run times are
those of the run from the empty folder. The bench is built again only when a source, the
cell models or the command change.

Faults
------

Each fault run uses the clean build with plusargs of the macro models, one
faulted macro at a time. Both faulted words lie outside the queues that the
run's traffic and read-back touch, so the bench fails only on that
partition's ``BIST`` read:

::

  fault in telemetry_quad_tb.dut.u_pipe3.u_stats.u_stat_bytes.u_macro: word 42 bit 17 stuck at 0
  memory test pipe 3: done, read at cycle 5252, pass u_stat_depth 1 u_stat_bytes 0 u_stat_count 1 u_profile 1
  BENCH FAIL (Memory test) cycle 5253: op 1 target 3 space 0 address 5 tag 7e status 0: read 00000000000000d2 at the end, expected 00000000000000f2
  MEMORY TEST PASS (quad, fault u_pipe3.u_stat_bytes): 10 tests on 8 partitions, log build/sim/bist_quad/stuck.log

  fault in telemetry_quad_tb.dut.u_pipe6.u_stats.u_profile.u_macro: word 100 aliased to word 37
  memory test pipe 6: done, read at cycle 5402, pass u_stat_depth 1 u_stat_bytes 1 u_stat_count 1 u_profile 0
  BENCH FAIL (Memory test) cycle 5403: op 1 target 6 space 0 address 5 tag 81 status 0: read 0000000000000072 at the end, expected 00000000000000f2
  MEMORY TEST PASS (quad, fault u_pipe6.u_profile): 10 tests on 8 partitions, log build/sim/bist_quad/alias.log

.. list-table::
   :header-rows: 1

   * - fault
     - RTL
     - top netlist with partition netlists
   * - none
     - all 32 pass bits set
     - all 32 pass bits set
   * - ``u_pipe3.u_stat_bytes`` word 42 bit 17 stuck at 0
     - only ``u_stat_bytes`` of pipe 3 clear
     - only ``u_stat_bytes`` of pipe 3 clear
   * - ``u_pipe6.u_profile`` word 100 aliased to word 37
     - only ``u_profile`` of pipe 6 clear
     - only ``u_profile`` of pipe 6 clear

The check seen to fail
----------------------

The first RTL run was checked against 1,411 idle cycles, which counted a
cycle for the start besides the drain check. It failed:

::

  FAIL 0 tests lasted the 1411 cycles of an idle partition, expected at least 8
  MEMORY TEST FAIL (rtl, no fault), log build/sim/bist_rtl/clean.log

The hold of ``in_ready`` covers exactly the test's busy states (two drain
cycles, the elements and the initialization), so the figure became 1,410
and went into the specification. ``make test-bist-check`` then holds the
logs to wrong expectations, and each is rejected:

::

  ! python3 scripts/bist_sim.py --level rtl --out build/sim/bist_rtl --check-only --name clean --fault u_pipe3.u_stat_bytes --stuck 42:17
  FAIL pipe 3: pass bits 1 1 1 1 read at cycle 5252, expected 1 0 1 1
  FAIL the bench passed with a fault in place
  ! python3 scripts/bist_sim.py --level rtl --out build/sim/bist_rtl --check-only --name stuck
  FAIL pipe 3: pass bits 1 0 1 1 read at cycle 5252, expected 1 1 1 1
  FAIL the bench did not pass
  ! python3 scripts/bist_sim.py --level rtl --out build/sim/bist_rtl --check-only --name alias --fault u_pipe6.u_stat_depth --alias 100:37
  FAIL pipe 6: pass bits 1 1 1 0 read at cycle 5402, expected 0 1 1 1
  memory test check rejects all three

Not checked
-----------

The runs have no delays and are two-state, from one random start of the
flops and memories: timing is left to the timing checks, and unknowns after
reset to the four-state check. Only the ``bist`` run was run with all gates;
the other eleven runs are on the netlists only in the sign-off command's two
mixed configurations. The faults were run on the top's netlist and on RTL,
not on the partition netlist in the top's RTL. The make targets' default
netlists, ``build/pipe/6_final.v`` and ``build/quad/6_final.v``, did not
exist in this build folder and were not run. The changed bench and macro
models passed ``signoff run --only design,bench`` on the top (16 of 16
items) and on the partition (15 of 15), and ``make four-state-pipe`` in
Icarus on pipe-18.
