Constraints
===========

Each level has one SDC file per mode. The files are in ``constraints/`` and
are written in the kit's units, ps and fF. Port budgets count from the mean
clock arrival at the registers (``at_mean_arrival`` from the sign-off
command's ``sdc.tcl``), so they hold unchanged before and after the clock
tree.

Partition
---------

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - mode
     - file
     - ``clk`` period
     - ``scan_en``, ``test_mode``
   * - ``func``
     - ``telemetry_pipe.sdc``
     - 888.8 ps
     - 0 by case analysis
   * - ``shift``
     - ``telemetry_pipe_shift.sdc``
     - 10 ns
     - 1 by case analysis (``scan_en`` at the scan flops' ``SE`` pins)

Both modes source ``telemetry_pipe_ports.sdc``, which holds the drivers,
loads, derates and port budgets. Every clock has 27 ps of setup and 8 ps of
hold uncertainty. Cell and net delays are derated by 5% early and late, and
the macros by 10% because they have a typical view only.

The case analysis on ``scan_en`` and ``test_mode`` is the only exception.
There is no false path, multicycle path or disabled arc. In mode ``shift``
``scan_en`` is held at the scan flops' ``SE`` pins and not at the port,
because at the port it would also reach the clock gates' ``SE`` pins, and
OpenSTA passes no clock through a gate whose ``SE`` is held at 1. The port
is then timed into the clock gates and the logic that it reaches.

Scan enable's budget is split between the levels. The tester settles
``scan_en`` within 4,000 ps of the clock edge at the top's port (the top's
budget, below), and the top's own scan-enable tree brings it to each
partition's pin within 2,000 ps more, so the partition's input delay on
``scan_en`` in mode ``shift`` is 6,000 ps and its own tree has the rest of
the 10 ns period less the clock gates' setup time. Before this split the
partition took 4,000 ps, the top's tree was given nothing, and the flat
timing of runs quad-34 and pipe-28 missed by 766.9 ps at SS: 4.65 ns of the
top's tree, a chain of 43 buffers along the top's own scan loads, and
1.8 ns of the partition's. The partition's timing views carry this arc
(``flow/quad/abstract.tcl`` moves the case analysis of mode ``func`` from
the port to the scan flops' ``SE`` pins while it writes them), so the top's
own sign-off times ``scan_en`` into the partitions in mode ``shift``, and
the top's placement stage gives the partitions' pins a net of their own
from the port buffer.

Port budgets
~~~~~~~~~~~~

The top's own budgets are 400 ps for the traffic manager and 355 ps for the
MAC side, of the 888.8 ps period. The packet ports of the partition are
wired to those top ports through one buffer of the top, with no register at
the top, so the partition budget is the top budget plus the top's share of
the path, which has two stages and the clock offset:

- the neighbour's driver into the top's port buffer, and that buffer, about
  40 ps at SS (a BUFx4 with a short input wire, 35 to 41 ps),
- the port buffer's load, about 100 um of M7 from the band to the stub, and
  the stub, about 50 ps at SS with the derate,
- 30 ps between the partition's mean clock arrival and the top's.

That share is 120 ps. The spine ports go to or from a register in the
spine node of the partition's column. The top's share there is the
register's clock-to-output or setup time (about 50 ps), about 80 um of
wire with one repeater (about 60 ps), 30 ps of skew and room for hold
buffers at the top, 200 ps in all. Every partition port is registered
inside the partition, so the partition keeps at least 341.8 ps for a pin
and one register after the uncertainty is taken.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - input delay (max)
     - output delay (max)
   * - packet in
     - ``in_*``
     - 520 ps (400 + 120)
     - 520 ps on ``in_ready``
   * - packet out
     - ``out_*``
     - 475 ps on ``out_ready``
     - 475 ps (355 + 120)
   * - spine
     - ``rpt_*``, ``cfg_*``, ``time_*``, ``rst_n``, ``pipe_id``,
       ``scan_in``, ``scan_out``
     - 200 ps
     - 200 ps

The minimum delays are 0 on every port but the packet inputs. This gives no
credit for the top's wire, so hold inside the partition is met for any top
that changes its signals after the mean clock edge. The packet inputs
(``in_*`` but ``in_ready``) have a minimum of -15 ps, the earliest arrival
at the partition's pin at FF with the top's port buffer in the path: the
buffer's own early delay is about 19 ps at FF, and the top's input budget
counts from the top's mean register clock, whose derated latency can put
the data up to about 15 ps ahead of the partition's mean register clock. ``pipe_id`` is tied at the top and
``rst_n`` comes from a register there, so both take the spine budget like
any other spine input.

That is not enough for the packet inputs. The top's own input budget counts
from its mean register clock arrival, about 730 ps into the tree at SS, and
sign-off applies the OCV derates to that whole latency with no credit for
the path that the reference pin shares with the partition's clock pin. With
the top's tree built on views from the partition's tree stage, every packet
input into a partition missed hold at the top by up to 31.8 ps (run quad-4),
and no cell of the top may sit on those nets. The partition's minimum input
delay on ``in_*`` and ``out_ready`` would have to become negative, so that
the partition adds the delay itself. Four runs tried it (runs pipe-5 to
pipe-8, runs/pipe_input_budget.rst), and none could be routed:

- At -60 ps the hold delay did not fit: a delay buffer gives about 2.7
  times as much delay at SS as at FF, so 70 ps of hold delay at FF cost
  about 240 ps at SS, more than the 150 ps of setup room on an input that
  passes an AO21 before its register (-83.5 ps setup, -58.6 ps hold after
  the tree stage).
- At -40 ps the same input still missed setup by 40.3 ps and hold by 19.0
  ps.
- At -40 ps with the packet inputs' maximum cut to 460 ps (the drawn buses
  leave the top no buffer or repeater on them, so its share is about 60 ps
  rather than 120), the tree stage met hold and missed setup by 23.1 ps, but
  the global route's repair left 23 overflow, -39.4 ps setup and -40.6 ps
  hold, and the partition was 57% full against 56%.

So the minimum input delays stayed 0 until the top had a buffer at each
packet port. The buffer is a stage of the top's own, with about 19 ps of
early delay at FF, which is where the top's hold on these inputs now comes
from, and the partition covers the rest with its minimum of -15 ps. A hold
cell in the top's port band is not used: sized at FF it would add about
twice its delay at SS and push the inputs past the 520 ps that the
partition closes to.

Drivers and loads
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ports
     - driver or load
     - reason
   * - ``clk``
     - ``BUFx4_ASAP7_75t_R``
     - the last buffer of the top's H-tree
   * - packet inputs
     - ``BUFx4_ASAP7_75t_R``
     - the top's port buffer drives the stub over the M7 route
   * - spine inputs
     - ``BUFx2_ASAP7_75t_R``
     - a spine register or repeater a short way off
   * - packet outputs
     - 15 fF
     - about 100 um of M7 to the top's port buffer
   * - spine outputs
     - 8 fF
     - about 40 um of wire to a spine register

The partition's timing views are written from these constraints without the
drivers and loads, because ``write_timing_model`` counts them into every
arc.

Top
---

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - mode
     - file
     - ``clk``
     - ``tod_clk``
     - ``scan_en``, ``test_mode``
   * - ``func``
     - ``telemetry_quad.sdc``
     - 888.8 ps
     - 4 ns
     - 0 by case analysis
   * - ``shift``
     - ``telemetry_quad_shift.sdc``
     - 10 ns
     - 10 ns
     - 1 by case analysis (``scan_en`` at the scan flops' ``SE`` pins)

Both modes source ``telemetry_quad_ports.sdc``, which holds the port groups,
drivers, loads, derates, exceptions and the budgets of the mission ports. The
test ports are constrained in each mode's own file. Both clocks have 27 ps of
setup and 8 ps of hold uncertainty, and cell and net delays are derated by 5%
early and late. The partitions are timed by their own views for SS, TT and FF,
so they take the ordinary derate. The two clocks are asynchronous in both
modes.

Port budgets
~~~~~~~~~~~~

The budgets of the mission ports are the specification's. They count from
the mean arrival of the clock that samples or launches the port. The packet
ports go straight to the partitions' pins without a register at the top, so
the path inside the top is the port buffer and the wire to the stub, which is
the share that the partition's own budget leaves (see Partition).

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - clock
     - input and output delay (max)
   * - traffic manager
     - ``tm<n>_*``
     - ``clk``
     - 400 ps
   * - MAC
     - ``mac<n>_*``
     - ``clk``
     - 355 ps
   * - configuration
     - ``cfg_in_*``, ``cfg_out_*``
     - ``clk``
     - 485 ps
   * - export
     - ``exp_*``
     - ``clk``
     - 445 ps
   * - time of day
     - ``tod_ns``
     - ``tod_clk``
     - 2000 ps
   * - test, mode ``func``
     - ``scan_in[33:0]``, ``scan_out[33:0]``
     - ``clk``
     - 150 ps
   * - test, mode ``func``
     - ``scan_in[34]``, ``scan_out[34]``
     - ``tod_clk``
     - 2000 ps
   * - test, mode ``shift``
     - ``scan_in``, ``scan_out`` (chain 34 on ``tod_clk``)
     - ``clk``, ``tod_clk``
     - 4000 ps
   * - test, mode ``shift``
     - ``scan_en``
     - ``clk``
     - 4000 ps

The time source sits outside the quadrant and gets half of the ``tod_clk``
period. In mode ``shift`` the tester has 40% of the shift period on either
side of the chains. The minimum delays are 0 on every port.

In mode ``func`` the chains are static. The chip holds ``scan_in`` and
ignores ``scan_out``, and setup is not checked on these ports (see below).
Their input and output delays stay for the hold check, with the budget of a
neighbour that drives or samples them from a register beside the quadrant:
50 ps of clock-to-output or setup, 60 ps for its port buffer and 40 ps of
wire, 150 ps in all. The chains of the partitions are wired straight to the
top's ports, with no register at the top, and ``repair_design`` buffers
these nets after placement. Timed for setup, the path along the spine from
the west edge to column 3 (about 660 um, some 530 ps of repeated wire at the
platform's estimate) came out 43 to 107 ps short, because the partitions'
hold repair on ``scan_in`` adds to it (runs quad-8 and pipe-12).

Drivers and loads
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ports
     - driver or load
     - reason
   * - every input
     - ``BUFx4_ASAP7_75t_R``
     - each neighbour drives the quadrant from its own port buffer, and the
       quadrant's clock tree drives ``clk`` and ``tod_clk`` through the same
       cell
   * - every output
     - 10 fF
     - the neighbour's input buffer and the wire to it

Exceptions
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - exception
     - paths
     - reason
   * - ``set_max_delay 888.8 -ignore_clock_latency``, ``set_false_path -hold``
     - from ``rst_n``
     - asynchronous input into the first stage of the core reset synchronizer
   * - ``set_max_delay 4000 -ignore_clock_latency``, ``set_false_path -hold``
     - from ``tod_rst_n``
     - asynchronous input into the first stage of the time-sync reset
       synchronizer
   * - ``set_max_delay 888.8 -ignore_clock_latency``, ``set_false_path -hold``
     - ``tod_clk`` to ``clk`` and ``clk`` to ``tod_clk``
     - the time crossing (see below)
   * - ``set_max_delay 10000 -ignore_clock_latency``
     - from ``scan_en`` to ``tod_clk``, mode ``shift``
     - the tester drives both clocks at the shift period from one timing
       (see below)
   * - ``set_case_analysis``
     - ``scan_en``, ``test_mode``
     - the mode
   * - ``set_false_path -setup``
     - from ``scan_in``, to ``scan_out``, mode ``func``
     - the chains are static in this mode (see below)

The held sample ``sample_ns`` stays unchanged from its toggle until the core
domain has taken it, which happens at least two core cycles after the toggle
passes its two-stage synchronizer. One core period therefore bounds the
sample, the toggle, the acknowledge and the time-sync reset flag, each of
which goes to a synchronizer or to a register loaded only after one. Hold is
not checked across the crossing because the handshake never samples a signal
while it changes. The resets are bounded by one period of the clock that
receives them, which keeps their release within one cycle across the stages
of the synchronizer. There is no blanket false path and no clock group.

In mode ``shift``, ``scan_en`` also reaches the ``SE`` pin of the ``tod_clk``
domain's clock gate. Its budget counts from ``clk``, so without an exception
of its own that path falls under the crossing bound above, one core period,
which its 4000 ps budget alone exceeds (top run quad-33: -5.67 ns at SS). In
this mode the tester drives ``clk`` and ``tod_clk`` at the shift period from
one timing and settles ``scan_en`` like the chains, so the path is bounded
by one shift period, as it is into the ``clk`` domain's gates; hold stays
cut, as on every path from ``clk`` to ``tod_clk``. Timed in OpenSTA on
quad-33's sign-off parasitics, the path then has 3.44 ns of slack at SS, and
mode ``shift`` passes in the sign-off of run quad-34.

Scan ports in mode ``func``
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The test ports section of ``telemetry_quad.sdc`` removes the setup check on
the scan ports:

.. code-block:: tcl

   set_false_path -setup -from [get_ports {scan_in[*]}]
   set_false_path -setup -to [get_ports {scan_out[*]}]

With ``scan_en`` and ``test_mode`` at 0, every scan flop (``SDFH`` and
``SDFL``) takes ``D``, so nothing that enters at ``scan_in`` is captured in
this mode. The kit's Liberty has a setup arc on ``SI`` whatever the value of
``SE``, and the timer would otherwise time ``scan_in`` to ``SI`` as a real
path. ``scan_out`` carries a register's output that only the tester reads,
in mode ``shift``. Hold stays checked on both, as on every clocked port.

``make scan-static`` proves this on the final netlist of each level with its
``func`` SDC at SS (``scripts/scan_static.tcl``). It checks that every scan
flop has ``SE`` at 0 under the case analysis, that ``scan_in`` reaches only
``SI`` pins through buffers and inverters, and that ``scan_out`` is driven
the same way from a scan flop. At the top a partition's ``scan_in`` and
``scan_out`` pins end the trace, and its ``scan_en`` and ``test_mode`` pins
must be 0. The partition's own run covers the chains inside it. The result
is written to ``build/checks/scan_static.txt``. ``make test-scan-static``
runs the script on the small netlists in ``tests/cases/scan_static``. The
clean one must pass, each broken one must fail on its fault, and a missing or
unreadable netlist must fail as unable to run.
