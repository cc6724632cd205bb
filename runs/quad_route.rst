Top global route after the tree
===============================

The top's route stage (commit 14db12b, global route at a layer derating of
0.1 on M2 to M7, 50 congestion iterations) ran for almost three hours on
the tree stage's database without ending, where a route of the placed top
without its tree had ended in 17 minutes with no overflow
(``quad_packet_buses.rst``). The cause was found with short global-route
probes on that tree-stage database (``build/quad/5_cts.odb`` of run quad-4,
views from the partition's global route), 3 threads each, and the fixes
were judged the same way before any detailed route.

Probes on the tree stage of run quad-4
--------------------------------------

.. list-table::
   :header-rows: 1

   * - derating
     - clock rule
     - congestion iterations
     - overflow
     - time
   * - 0.1
     - double width and spacing on every clock net (1,167 tree buffers)
     - 10
     - not ended, stopped after 25 minutes
     -
   * - 0.1
     - none
     - 3 / 10
     - 4,280 records / 4,951
     - 70 s / 268 s
   * - 0
     - every clock net
     - 10
     - not ended, stopped after 25 minutes
     -
   * - 0
     - trunk, H-tree and taps only (15 nets)
     - 10 / 30
     - 70 / 28
     - 454 s / 797 s

With the rule on every clock net the router keeps turning it off net by
net (GRT-0273) and starting its extra iterations again, which is where the
three hours went. Without the rule, the overflow sat in two places:

- the west end of the spine, 16 um tall, where the configuration decoder,
  the time logic, column 0's spine registers and two stacks of wire
  repeaters (``wire1443`` to ``wire1455`` at x = 91 um, and column 0's
  clock taps at x = 114 um) stand. The spine there was 54% full between
  x = 80 and 120 um and 63% west of x = 40 um, while the column west of the
  partitions was 11% full;
- 45 long spine nets that the router pushed over the partitions, where no
  horizontal track is free (3,093 of the 4,280 overflow records have a
  capacity of 0), because the spine beside them was full.

Fixes
-----

- The double-width rule stays only on the drawn trunk, H-tree and column
  taps (``flow/quad/cts.tcl``); the tree builder's own nets keep the
  default rule.
- Global placement at a density of 0.45 (was 0.6) in the placer's
  routability mode (``flow/quad/place.tcl``), which moves logic out of the
  spine's west end.
- The layer derating is 0 (``flow/quad/route.tcl``). It was 0.1 to keep
  700 tracks per channel for packet buses, which are now drawn before
  placement.

Trial of the fixes, on the old views (``build/quad/3_1_buses.odb`` of run
quad-4, the same partition views):

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - placement, ideal clocks
     - -41.2 ps setup, TNS -338.6 ps, 37 endpoints (-3.6 ps at density 0.6); 18,164 cells, SLVT 9.9%
   * - tree, after repair
     - -27.5 ps setup, 7 endpoints; -24.6 ps hold, 914 endpoints (packet inputs, views with a 0 ps minimum input delay)
   * - global route, derating 0
     - overflow 0 after 71 s
   * - global route, derating 0.1
     - not ended, stopped after 30 minutes at extra iteration 7 of 30

The spread costs setup at placement, which the tree stage's repair takes
back only in part; the top's setup is judged again on the partition's
new views.
