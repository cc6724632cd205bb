Hand-off views
==============

``make views`` was run on copies of the final databases of runs pipe-18 and
quad-15 (``6_final.odb``, ``.v``, ``.gds``, ``_ss.spef`` and ``_ff.spef`` of
each level), named by ``PIPE_FINAL_DIR`` and ``QUAD_FINAL_DIR``, with the
scripts of commit cc7fb3c. From an empty ``build/views`` it wrote every view
of both levels and read each back, and ``make test-views`` then ran the same
checks on damaged copies. The checks and the damaged copies were run again
on the same views at commit 9532dd2, which adds the GDS outline against the
LEF's size and the M6 lines below, with the same results. OpenROAD ran on 4
threads for the views and 2 for the checks, one session at a time, and both
targets took 10.0 minutes in one make command. The slowest steps were the
top's timing models (49 to 56 s each) and the partition's (34 to 36 s each).

Read-back on the final databases
--------------------------------

Every check passed::

  pass netlist telemetry_pipe.v with telemetry_pipe.sdc
  pass netlist telemetry_quad.v with telemetry_quad.sdc
  pass netlist telemetry_pipe_pg.v with telemetry_pipe_shift.sdc
  pass netlist telemetry_quad_pg.v with telemetry_quad_shift.sdc
  pass views telemetry_pipe SS
  pass views telemetry_quad SS
  ...
  pass gds telemetry_pipe
  pass gds telemetry_quad
  pass spef telemetry_pipe telemetry_pipe_ss.spef
  pass spef telemetry_quad telemetry_quad_ss.spef
  ...

The partition's abstract and SS model, read with the top's final netlist,
constraints and SPEF (``views_pipe_SS.log``)::

  telemetry_pipe SS: 1480 ports, LEF 148.608 x 92.000 um, supply pins VSS, VDD
  pins by side and layer:
    east M6                523
    south M5               356
    west M6                601
  Liberty pins with no arc, held constant in the level: scan_en, test_mode, rpt_data[6], rpt_data[5], rpt_data[4], rpt_data[3], rpt_data[2], rpt_data[1], rpt_data[0]
  M6 open: 0.0% of the height at the middle, 69.6% at 1 um from the west edge
  worst setup slack -9.6 ps, tns -19.0 ps, telemetry_quad with 8 instances of telemetry_pipe
  worst hold slack 6.7 ps, tns 0.0 ps, telemetry_quad with 8 instances of telemetry_pipe

The top's abstract and SS model under a wrapper of one instance
(``views_quad_SS.log``)::

  telemetry_quad SS: 9787 ports, LEF 680.256 x 216.000 um, supply pins VDD, VSS
  pins by side and layer:
    north M7              4496
    south M7              4496
    west M4                795
  Liberty pins with no arc, held constant in the level: scan_en, test_mode
  M6 open: 33.3% of the height at the middle, 33.3% at 1 um from the west edge
  worst setup slack 46.3 ps, tns 0.0 ps, a wrapper of one telemetry_quad
  worst hold slack 88.2 ps, tns 0.0 ps, a wrapper of one telemetry_quad

The GDS, SPEF and netlist checks::

  telemetry_quad: 1 top cell, 243 cells below it, hierarchy depth 2, bounding box 680.256 x 216.000 um
  known empty cells (macros that ship no layout): fakeram7_128x64, fakeregfile_128x64
  telemetry_pipe telemetry_pipe_ss.spef: 47048 nets, 0 unannotated, 0 partially annotated, 236 drivers with no net
  telemetry_quad telemetry_quad_ss.spef: 36849 nets, 0 unannotated, 0 partially annotated, 349 drivers with no net
  supplies left unlinked on macros: 1 fakeram7_128x64, 3 fakeregfile_128x64

.. list-table::
   :header-rows: 1

   * - corner
     - top against the partition's views, setup and hold (ps)
     - top's wrapper, setup and hold (ps)
     - mean register arrival, partition and top (ps)
   * - SS
     - -9.6 and +6.7
     - +46.3 and +88.2
     - 247.8 and 654.9
   * - TT
     - +91.5 and +9.0
     - +157.8 and +71.7
     - 184.1 and 504.8
   * - FF
     - +139.0 and -12.4
     - +218.7 and +57.3
     - 147.7 and 417.8

The first column agrees with the top's own figures on these runs: the ECO
of quad-15 reported -9.6 ps setup, and its sign-off -12.4 ps hold at FF.
The wrapper's setup figure comes from ``exp_data`` outputs with no load on
the wrapper's ports, where sign-off had -13.4 ps with 10 fF.

What the first tries showed
---------------------------

The top's wrapper was first timed with the clocks that the constraints
leave propagated (``at_mean_arrival`` propagates them once the tree is
marked built). The wrapper has no registers, so the budgets counted from
the clock edge at the pin while the model's arcs hold the block's whole
tree::

  worst setup slack -725.8 ps, tns -2081125.6 ps, a wrapper of one telemetry_quad
  worst hold slack -607.3 ps, tns -2590366.0 ps, a wrapper of one telemetry_quad

With ideal clocks the timer takes the model's clock tree path out again
(``macro clock tree delay`` in the path report), which puts the block's
registers at the edge, the reference of its budgets. The check now sets the
clocks ideal after reading the constraints.

The partition's check first failed with seven faults, ``Liberty pin
rpt_data[0] has no timing group`` to ``rpt_data[6]``. Those bits are zero by
the report format, and the netlist drives them from a tie cell through
buffers, so ``write_timing_model`` gives them no arc. The ports are now
taken from the netlist view linked with its ``func`` constraints, with the
value that the timer holds each at (``sta::pin_sim_logic_value``), and only
a port held by a tie cell or by case analysis may lack an arc.

OpenSTA listed 236 unannotated drivers in the partition's SPEF and 349 in
the top's, all of them the outputs of the clock tree's dummy loads
(``clkload0/Y`` and so on), which connect to no net. The SPEF check counts
drivers with no net apart and fails on any other.

.. list-table::
   :header-rows: 1

   * - check
     - first try
     - now
   * - top's wrapper at SS
     - -725.8 ps setup, -607.3 ps hold (propagated clocks)
     - +46.3 ps setup, +88.2 ps hold (ideal clocks)
   * - partition's ports and arcs
     - 7 faults on ``rpt_data[6:0]``
     - pass, 9 ports held constant
   * - SPEF annotation
     - 236 and 349 unannotated drivers
     - 0 unannotated nets, 236 and 349 drivers with no net

Damaged views
-------------

``tests/cases/views/make_cases.py`` writes the damaged copies from the views
just built, and each check must fail on its copy. All eight did
(``make test-views``)::

  pass pipe_lef_pin: exit 1,   LEF has no pin cfg_req_addr[0]
  pass pipe_lib_cell: exit 1, Error: check_views.tcl, 60 views check: telemetry_pipe_SS.lib has no cell telemetry_pipe
  pass quad_lef_pin: exit 1,   LEF has no pin cfg_in_data[0]
  pass gds_truncated: exit 1, FAIL gds telemetry_pipe: cannot read telemetry_pipe.gds: Unexpected end-of-file (position=35991380, record number=3711509, cell=telemetry_pipe), in file: build/views/cases/telemetry_pipe.gds in Layout.read
  pass gds_size: exit 1,   bounding box differs from the abstract's 149.608 x 92 um
  pass spef_net: exit 1, FAIL spef telemetry_pipe telemetry_pipe_ss.spef
  pass netlist_cell: exit 1, FAIL netlist telemetry_pipe_pg.v with telemetry_pipe_shift.sdc: link: Warning 198: build/views/cases/telemetry_pipe_pg.v line 45647, module NOR2x1_ASAP7_75t_R_renamed not found. Creating black box for _23084_.
  pass sdc_port: exit 1, FAIL netlist telemetry_pipe_pg.v with telemetry_pipe_shift.sdc: constraints: Warning 366: telemetry_pipe_shift.sdc line 9, port 'scan_enable' not found.

The SPEF without one net gave::

  telemetry_pipe telemetry_pipe_ss.spef: 47048 nets, 1 unannotated, 0 partially annotated, 236 drivers with no net
    for example u_stats.u_config.request_address\[0\]$_DFF_P_/QN

In its first form the partition's check timed the top before it compared
the pins, and the LEF without ``cfg_req_addr[0]`` stopped it in the top's
SPEF (``pin u_pipe0:cfg_req_addr[0] not found``) instead of at the missing
pin. The pin faults are now reported before any timing.

Not checked
-----------

The views were not built from the final databases of closure, and ``make
signoff`` was not run with the views in it. No chip-level tool read the
views: the band openings of the top's abstract were not routed through, the
pin positions were not checked against the chip's floorplan, and the
netlists were not simulated. The abstracts' obstructions and the model's
arc values are not compared with the layout or with flat timing beyond the
slacks above. ``make ci`` was not run. The Makefile changed only by the
include of the views' targets and the ``signoff`` prerequisites, and a dry
run (``make -n ci``) resolved every target of CI with them.
