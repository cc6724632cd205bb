Integration notes
=================

``telemetry_quad`` is delivered as a hard block for one egress quadrant and
is placed four times in the chip. It sits between the quadrant's traffic
manager and its MACs, with the CPU port's configuration stream, the export
stream and the time-of-day source on its west edge. Inside it, eight copies
of the hardened partition ``telemetry_pipe`` stand in two rows either side
of a horizontal spine. The ports, registers and formats are in the interface
specification. This page gives what the chip must provide, what it can rely
on, and how the hand-off views are built and what they leave out.

Figures marked with a run name were measured on the final databases of
the runs they name (see the runs table): the clock figures on runs pipe-24
and quad-31, the bumps, the drop and the power on runs pipe-23 and quad-29,
and the pin counts and the remaining figures on runs pipe-18 and quad-15,
which were not measured again. Release 1.0 (runs pipe-23 and quad-27)
rebuilt the views from its final databases.

Connections
-----------

.. list-table::
   :header-rows: 1

   * - interface
     - edge and layer
     - budget at the block's pins (mode ``func``)
   * - ``tm<n>_*``, ``mac<n>_*``, n = 0 to 3
     - north, M7
     - 400 ps in and out (``tm``), 355 ps in and out (``mac``)
   * - ``tm<n>_*``, ``mac<n>_*``, n = 4 to 7
     - south, M7
     - as on the north edge
   * - ``cfg_in_*``, ``cfg_out_*``
     - west, M4
     - 485 ps in and out
   * - ``exp_*``
     - west, M4
     - 445 ps in and out
   * - ``clk``, ``rst_n``
     - west, M4, on the spine's centre line
     - ``rst_n`` is asynchronous
   * - ``tod_clk``, ``tod_rst_n``, ``tod_ns``
     - west, M4
     - 2000 ps on ``tod_ns``, against ``tod_clk``
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - west, M4
     - 4000 ps in mode ``shift``. In mode ``func`` the chains are static and
       only hold is checked, with a budget of 150 ps (2000 ps against
       ``tod_clk`` on ``scan_in[34]`` and ``scan_out[34]``)
   * - ``VDD``, ``VSS``
     - bumps, M9
     - see Supply and bumps

The budgets are the specification's, and their derivation and the block's
assumed drivers and loads are in the constraints document. Every budget
counts from the mean clock arrival at the block's registers, not from the
clock pin, so the chip must clock the neighbouring registers that
insertion delay later than the edge at ``clk`` (see Clocks). Each packet bus
sits over its own partition's stubs, and the pins of each bus are in bit
order along the edge. The abstract of run quad-15 has 9,787 signal pins:
4,496 on each of the north and south edges and 795 on the west edge.

The partition's pins, for tools that read it on its own, are 601 M6 stubs on
its west edge (packet in), 523 on its east edge (packet out) and 356 M5 pins
on its spine side (run pipe-18). The packet stubs run 50 um in from the edge.
The partition is placed R0 in the north row, with its spine side to the
south, and MX in the south row. Its own budgets (520 ps on the packet
inputs, 475 ps on the packet outputs and 200 ps on the spine pins, from the
same reference) are the top's budgets plus the top's share of each path, as
the constraints document derives them.

Clocks
------

``clk`` runs at 1.125 GHz and ``tod_clk`` at 250 MHz, asynchronous to each
other. In mode ``shift`` both run at 100 MHz with ``scan_en`` and
``test_mode`` at 1. No clock is divided inside the block.

The insertion delay is given below from the clock pin with an ideal edge and
no driver, as the timing models see it. The mean register arrival is the
reference of the port budgets. The range is the timing model's clock tree
path (``min_clock_tree_path`` and ``max_clock_tree_path``, rising edge).

.. list-table::
   :header-rows: 1

   * - clock pin
     - corner
     - mean register arrival (ps)
     - range in the model (ps)
     - partition clock pins (ps)
   * - ``telemetry_quad/clk``
     - SS
     - 631.6
     - 549.9 to 702.6
     - 358.0 to 365.6
   * - ``telemetry_quad/clk``
     - TT
     - 484.4
     - 418.0 to 548.1
     - 278.7 to 285.1
   * - ``telemetry_quad/clk``
     - FF
     - 399.5
     - 341.6 to 458.2
     - 232.1 to 238.1
   * - ``telemetry_quad/tod_clk``
     - SS, TT, FF
     - 203.5, 157.2, 130.8
     - 192.9 to 211.0, 149.3 to 162.9, 124.8 to 135.5
     -
   * - ``telemetry_pipe/clk``
     - SS, TT, FF
     - 237.5, 175.9, 140.6
     - 210.9 to 294.8, 156.1 to 224.5, 124.5 to 184.6
     -

These figures are from runs pipe-24 and quad-31, written by ``make views``
with the final SPEF of each level, the top's with the partitions' models of
the same corner. The sign-off clock reports, which drive ``clk`` from a
``BUFx4_ASAP7_75t_R`` as the constraints assume, were about 25 ps later at
SS on runs pipe-18 and quad-15; that difference was not measured again.
The partition's sign-off (run pipe-24) gives a mean register arrival of
258.6 ps at SS, 188.6 at TT and 149.3 at FF with that driver.

Resets
------

Both resets are asynchronous inputs, active low, that the block
synchronizes (``quad_reset``). ``rst_n`` goes only to the first stage of a
two-stage synchronizer. Its output is registered in one copy for each spine
column, and each column registers its copy once more for the two partitions
beside it, which register it again on their own ``rst_n`` and take it as a
synchronous reset. The top's own units and each column's spine units take
the reset in the same cycle as the partitions, from a copy loaded two
stages after the synchronizer and from a register after the column's
partition register. ``tod_rst_n`` has a two-stage synchronizer
and one register of its own in the ``tod_clk`` domain, and resets that
domain only. The constraints bound each raw reset by one period of its
receiving clock and do not check hold on it.

A core reset drops the packets in flight, so a packet leaving on a MAC port
can end without its last beat, and the MAC must accept that. After the
reset ends, each partition initializes its memories. Counted from the first
rising edge of ``clk`` with ``rst_n`` high, ``tm<n>_ready`` rises 134 cycles
later and ``cfg_in_ready`` 135 cycles later. The traffic manager and the CPU
port need not be reset with the block, because the block discards beats and
words until the next start of packet. A time-sync reset alone leaves core
traffic running and marks time not valid until the next sample.

Supply and bumps
----------------

VDD and VSS enter only at bumps on a 45 um array over the whole block, in a
checkerboard, each bump a 20 um landing on M9. For the 680.256 by 228 um die
of run quad-29 the map holds 75 bumps in 5 rows of 15, 38 VDD and 37 VSS,
with the first at x 25.128 um, y 24 um (``flow/quad/bumps.csv``, written by
``flow/quad/bumps.py`` from the floorplan's die). In the abstract each
landing is a supply pin of seven M9 strips, 1.8 um wide and 20 um long. M8
and M9 carry power only.

The chip's package and grid must keep their own drop out of the block's
share. The block is held to a static drop of 1.6% from the bumps to the
partition pins and 0.8% inside the partitions at the peak workload (every
pipeline at back-to-back 64-byte packets with marking on each), which is 3%
at 1.25 times peak. On runs quad-29 and pipe-23 the top's drop is 0.775%
(VDD) and 0.820% (VSS) and the partition's 0.707% and 0.742%, 1.853% and
1.952% together at 1.25 times peak (``make ir-sum``). Over the bench's peak
workload the sign-off power check gives 325.9 mW for the block (run
quad-29) and 40.3 mW for one partition (run pipe-23). The macros have no power model, so these figures are
estimates.

Routing over the block
----------------------

One third of the M6 tracks is left free over the whole block for the
quadrant's cross-pipeline buses, as 18 horizontal bands 4 um high on a
12 um period (y 4 to 8 um, 16 to 20 um and so on to 208 to 212 um in run
quad-15). The lattice is fixed by the partitions' horizontal centre lines.
Neither level puts metal in a band, and the top's abstract leaves the bands
out of its M6 obstruction, so the chip's router sees them free. The other
routing layers (M1 to M5 and M7 to M9) are obstructed over the whole block,
so the chip can reach the bands only on M6, from the block's east and west
edges.

Test
----

Every flip-flop is on a scan chain, and the chains are stitched after
placement. Shift runs at 100 MHz on ``clk`` and ``tod_clk`` with
``scan_en`` and ``test_mode`` at 1. ``scan_en`` must settle at the top's
port within 4,000 ps of the clock edge; inside, the top's tree has 2,000 ps
to each partition and the partition the rest of the shift period (the
top's sign-off of run quad-35: +3,266.7 ps of setup at SS on the
partitions' ``scan_en`` pins).

.. list-table::
   :header-rows: 1

   * - chains
     - ports
     - clock
     - flops (runs pipe-18, quad-15)
   * - 0 to 31, four per partition
     - ``scan_in[4n+3:4n]``, ``scan_out[4n+3:4n]`` for pipeline n
     - ``clk``
     - 2,220 or 2,221 each
   * - 32, 33
     - ``scan_in[33:32]``, ``scan_out[33:32]``
     - ``clk``
     - 2,354 and 2,355
   * - 34
     - ``scan_in[34]``, ``scan_out[34]``
     - ``tod_clk``
     - 70

Each partition runs a March C- test of its four memories when its ``BIST``
register (space 0, address 0x05 of targets 0 to 7) is written with 1 in bit
0. The partition holds its input ready low, lets the accepted packets
finish their statistics, runs the test and ends with the initialization of
a reset. Reading ``BIST`` gives running (bit 0), done (bit 1) and the pass
bits of ``u_stat_depth`` (4), ``u_stat_bytes`` (5), ``u_stat_count`` (6) and
``u_profile`` (7). ``STATUS`` (address 0x06) shows BIST
running in bit 1. A memory access during the test is answered with status 4
(busy). While ``test_mode`` is 1 the memories are not enabled.

Views
-----

``make views`` writes the views of each level from its final database into
``build/views/telemetry_pipe/`` and ``build/views/telemetry_quad/``, and
``make signoff`` builds them too. ``PIPE_FINAL_DIR`` and ``QUAD_FINAL_DIR``
name the folders of the final databases and default to the build folders of
the flow. The views of the runs in this page were written from the final
databases of runs pipe-18 and quad-15.

.. list-table::
   :header-rows: 1

   * - view
     - files (``<level>`` is ``telemetry_pipe`` or ``telemetry_quad``)
     - made by
   * - layout
     - ``<level>.gds``
     - a copy of the finish stage's GDS
   * - abstract
     - ``<level>.lef``
     - ``write_abstract_lef -bloat_occupied_layers``, in
       ``flow/quad/abstract.tcl`` for the partition (the view that the top's
       flow reads) and ``flow/views/quad_abstract.tcl`` for the top
   * - timing
     - ``<level>_SS.lib``, ``<level>_TT.lib``, ``<level>_FF.lib``, and the
       mean register arrival in ``<level>_<corner>_latency.txt``
     - ``write_timing_model``, one OpenROAD session per corner, from the
       ``func`` constraints without their drivers and loads, with the
       level's SPEF, and at the top with the partition's model of the
       same corner
   * - netlist
     - ``<level>.v``, and ``<level>_pg.v`` with supply pins
     - a copy of the finish stage's netlist, and ``write_verilog
       -include_pwr_gnd`` from the final database, both without fillers and
       taps
   * - parasitics
     - ``<level>_ss.spef``, ``<level>_tt.spef``, ``<level>_ff.spef``
     - copies of the finish stage's extraction
   * - constraints
     - ``<level>.sdc`` (``func``), ``<level>_shift.sdc`` (``shift``) and
       ``<level>_ports.sdc``, which both source
     - copies of the flow's constraint files

Each view is read back in ``make views``, and the target fails on a bad
file:

- The partition's abstract and model of each corner are read into a fresh
  OpenROAD session, and the top's final netlist is linked and timed against
  them with the top's constraints and SPEF. On runs pipe-18 and quad-15 the
  top's worst slack is -9.6 ps setup and +6.7 ps hold at SS, +91.5 and
  +9.0 ps at TT, and +139.0 and -12.4 ps at FF.
- The top's abstract and model of each corner are linked under a wrapper of
  one instance and timed with the top's own constraints and ideal clocks.
  The worst setup slack is +46.3 ps at SS (on ``exp_data``, with no load on
  the wrapper's ports), +157.8 ps at TT and +218.7 ps at FF.
- For both levels, every port of the netlist must have a pin of the same
  direction in the abstract and a pin with a timing group in the model,
  unless a tie cell or the case analysis of mode ``func`` holds it. Such
  ports are ``test_mode`` at both levels and the partition's
  ``rpt_data[6:0]``, which are zero by the report format. ``scan_en`` is
  held there too, but the models carry its setup and hold into the clock
  gates for mode ``shift`` (written with mode ``func``'s case analysis on
  the scan flops' ``SE`` pins rather than on the port).
- Each netlist is linked by OpenSTA with the constraints of one mode (the
  one without supplies under ``func``, the one with supplies under
  ``shift``), and any name that the netlist or the constraints leave
  unresolved fails the check. The netlist with supplies must have the same
  ports as the other besides ``VDD`` and ``VSS``. The macros' Liberty has no
  supply pins, so the macros' supply connections are the only ones left
  unlinked.
- Each GDS is read by KLayout. Its only top cell must be the level's, with
  the outline of the level's abstract, and every cell below it must hold
  shapes or instances. The known empty cells are ``fakeregfile_128x64`` and
  ``fakeram7_128x64``, which the kit ships without layout.
- Each SPEF is read by OpenSTA against the level's netlist, and every net
  must be annotated. The clock tree's dummy loads have an unconnected
  output and no net, and are counted apart (236 in the partition, 349 at
  the top).

``make test-views`` runs the same checks on damaged copies made from the
views just built, and each must fail. Both runs are in the run record
*Hand-off views*.

What the views leave out
~~~~~~~~~~~~~~~~~~~~~~~~

- The GDS has no layout for the macros (4 in the partition, 32 at the top)
  and no metal fill. The chip's DRC and LVS must treat the macro cells as
  black boxes.
- The abstracts carry no antenna data. The partition's abstract obstructs
  the bands, since the top must not use them, and leaves M6 open over its
  stub zones apart from the bands so that the top can land on its stubs.
- The models carry timing only, with no power, and time mode ``func``. Mode
  ``shift`` has no model, so its timing at the chip must come from the
  netlist and SPEF. The macros have a typical view only, and the flow
  applies it at every corner with a 10% derate, so the block's internal
  figures that rest on them are estimates. No port arc of the partition's
  model starts or ends at a macro, because every partition port is
  registered, and the ports reach the macros only through clock gates.
- The kit has one set of extraction rules, so the three SPEF files of a
  level hold the same extraction under each corner's name. The top's SPEF
  stops at the partitions' pins, and the partition's own SPEF is read for
  each instance (``read_spef -path u_pipe<n>``).
- The top's netlist has the partitions as instances of ``telemetry_pipe``
  without their module, which is in the partition's netlist.
- The constraint files source ``/opt/signoff/sdc.tcl`` from the sign-off
  command, whose ``at_mean_arrival`` sets the budgets' reference, and they
  hold the block's own assumptions of drivers and loads.
