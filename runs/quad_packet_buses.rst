Top packet buses and spine congestion
=====================================

The first global route of the top on the partition's abstract (route study,
``make route-study-quad``, partition stubs 25 um long) overflowed badly::

  Total          6722902       2110953           31.40%            28 / 23 / 341292

and reached 8,963 of the 8,992 packet pins from the channels, not from M7
over the stubs. The router takes a macro pin that spans more than one routing
cell at its point nearest the macro's edge, so a 25 um stub looks like a pin
at the partition's edge. Every packet net was then brought down a channel or
across the partition's blocked M2 to M6 to reach that point, and the stub
length could not be sized from the route.

Fix
---

The packet nets form a regular structure that needs no search, so the top
draws them itself (``flow/quad/buses.tcl``, stage ``3_1_buses``). Each net
runs straight down one M7 track from its port on the die's outer edge to its
stub and lands by one V6. The nets stay special through global and detailed
routing, so neither router touches them, and ``flow/quad/route.tcl`` turns
them into ordinary routed wires afterwards. The top's M7 straps, a VDD and VSS
pair every 9.4 um, leave about 13 free tracks per um, so the input bus (601
pins) needs 45 um of stub. The stubs are now 50 um long at both edges. The
partition blocks its own M6 in these zones beside the stubs (``pdn.tcl``),
and its abstract leaves M6 open there apart from the bands
(``abstract.tcl``), so the V6 landings see only the stubs and the straps.

With the buses drawn, the remaining overflow lay in the spine between the
report nodes of columns 2 and 3. The placement stage had moved every
register of ``u_column<c>`` and ``u_node<c>`` under its column after global
placement and left their logic where it was, up to a column away. A cut at
x = 470 um then crossed 776 top nets in the 16 um spine. Drawing the logic
after its registers by averaging made the west end worse, so the move was
dropped. Only the registers that drive partition pins are still moved, to
the mean x of those pins.

Global route of the placed top, 4 threads, partition views of an earlier
placed partition (trial views, so timing was not judged):

.. list-table::
   :header-rows: 1

   * - run
     - packet nets
     - layer adjustment, iterations
     - nets across x = 470 um
     - overflow
   * - route study
     - routed by the router
     - 0.1, 5
     - not measured
     - 341,292
   * - buses drawn
     - drawn, special
     - 0.25, 3
     - 776
     - 34,960
   * - buses drawn
     - drawn, special
     - 0.1, 15
     - 776
     - 9,480
   * - logic drawn to its registers
     - drawn, special
     - 0.1, 15
     - 396 (988 at x = 120 um)
     - 23,823
   * - registers not moved by column
     - drawn, special
     - 0.1, 15
     - 384
     - 729

Not settled here: the overflow of the last row, the top's timing and the
detailed route, which follow in the top's own records.

A later run of the same stages on views from the partition's global route,
with the abstract's M6 fix (commit 2cc4e81), was held to the targets by
``scripts/check_targets.py`` after the top's tree stage::

  pass quad channels: widest 11.520 um (at most 12.0 um), spine side of every partition inward
  pass quad M6 bands: 18 bands, 0 shapes inside
  pass quad M8 and M9 power only: 0 signal shapes on M8, M9, V7 or V8
  pass quad slvt: 1835 of 20017 cells, 9.2% (at most 28.0%)

Before the fix the LEF's ``in_data[0]`` pin had taken the rectangles meant
for the obstruction, and eight V6 landings of ``tm<n>_data[0]`` lay in a
band. After the tree, setup was -19.9 ps and hold -32.3 ps, the hold misses
all on packet inputs into the partitions (see the constraints document).
