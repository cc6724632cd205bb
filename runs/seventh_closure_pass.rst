Seventh closure pass, top
=========================

This pass rebuilt the top from synthesis on a new floorplan: a 28 um spine,
a buffer at every packet port in the outer half of each margin, and the
export stream's output cones at their ports. The partition was being run
again beside it with graded stubs, so the top's abstract came from that
run's placed database and its timing views from pipe-18 (packet-input
minimum budget 0, the new partition's is -15 ps). Every figure below rests
on those views. Threads: 4 for each of the top's stages, 8 for its router.

The top's sign-off items taken up were those of quad-15: 2,587 routing
violations, all but one in the 16 um spine beside column 0; 8,992 packet
ports that meet partition pins with no buffer (``port_buffers``); output
setup -13.4 ps on ``exp_data``; 33 clock pins over the 60 ps clock-pin slew
limit at TT; slew over the limit on 53 pins at SS.

Floorplan
---------

The spine is the next size on the band lattice, 28 um (92 + 28 = 120), and
the die 680.256 by 228 um (155,098 um2, against the goal of 160,000 um2).
The bump map was written again for the new die (15 by 5, first bump at
(25.128, 24.000) um). The partition's landing list (``make check-landings``)
no longer matched on the new views: the strap columns are the same, and 18
feed points were added where the graded stubs leave the partition's M6
supply pins under the top's M7 straps. The list was written again, and the
partition's stubs, which take only the strap columns from it, are not moved
by it.

The bus stage places a BUFx4 for each packet port in the port rows and
draws the partition-side net (via stack, M6 jog, M7 track, V6). On the
first copies the stubs of ``u_pipe1`` missed their tracks::

  Error: buses.tcl, 268 track at 208080 misses the stub of tm1_data[23]

pdngen rounds each M7 strap to the grid, so a track beside a strap came and
went from copy to copy. The tracks are now taken over ``u_pipe0`` and moved
by whole partition pitches, as the partition counts them; the nearest M7
wire then stands 0.087 um from a strap (0.1 um over ``u_pipe0``). The
buffers fill seven rows on each edge (674 in the fullest row), and the
longest M6 jog is 0.192 um. The drawn nets were turned into routed wires by
the route stage's code on the bus stage's database (8,992 nets).

Rooms in the west column, runs quad-16 to quad-21
-------------------------------------------------

Global placement puts the configuration decoder in the spine beside column 0
(its cells from x 92 to 164 um, y 102.6 to 125 um) and the export packer
from the west edge into the spine (x 0.3 to 115 um). Each trial moved them
into rooms in the west column after global placement, from the same
synthesis (placement stage, ideal clocks, SS):

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup (ps), failing endpoints
   * - quad-16
     - decoder and packer registers (the cells that keep the module's name)
       scaled into rooms; exp ports placed by the pin placer
     - -56.6, 98
   * - quad-17
     - as quad-16, exp ports in bit order, decoder room 16 um high
     - -21.0, 39
   * - quad-18
     - as quad-17, every unnamed cell joined to the module of most of its
       neighbours (3 passes): 1,079 decoder cells, 3,129 packer cells
     - -234.4, 73
   * - quad-19
     - as quad-18 (2 passes), decoder room the whole column north of the
       spine, scaled to fill it
     - -429.2, 102
   * - quad-20
     - decoder only, turned a quarter into its room without scaling
     - -307.7, 82
   * - quad-21
     - no room; exp ports in bit order, each output's cone at its port
     - -4.8, 8

In quad-16 the worst path ran from one read-slot copy to ``exp_data[4]``
through a select net that spanned all 56 um of the export pins, because the
pin placer had put the ports out of bit order. In quad-17 the decoder's
unnamed logic stayed in the spine while its registers moved; its worst path
was ``cfg_out_ready`` through an AND2 at x 117 um to 64 response registers.
With the unnamed logic moved too (quad-18 to quad-20) the worst paths ran
inside the decoder and out to column 0 and the configuration registers, for
example::

  Startpoint: u_cfg_decoder.wait_count[0]$_SDFFE_PP0P_
  Endpoint: u_cfg_decoder.cfg_out_data[52]$_DFFE_PP_
   122.91  187.45 v _12751_/Y (XOR2x2_ASAP7_75t_SL)
   127.70  315.15 v _12753_/Y (OR4x1_ASAP7_75t_SL)
    99.10  940.71 v wire1042/Y (BUFx16f_ASAP7_75t_SL)
  -307.7 slack (VIOLATED)

The decoder's response data passes column 0 and the configuration registers
in the spine, so it stays there, and the 28 um spine is its room. The
packer's output half (its lane registers and read-slot multiplexers) goes
to the exp ports as the output cones of C5 below.

Export outputs, runs quad-21 and quad-22
----------------------------------------

The exp ports now stand in bit order on every second M4 track from y =
4.236 um, and each output's cone back to its registers (level 0 the
multiplexer, then the lane registers and read-slot copies) stands at its
port's height, the port buffer at the edge. Packed at 1.5 um per level
(quad-21), the global route overflowed in 303 cells, every one at x 0 to
20 um, y 0 to 60 um::

  violation type: Horizontal congestion
  comment: capacity:26 usage:32 overflow:6
  bbox = (4.5600, 38.7600) - (5.1300, 39.3300) on Layer -

At 4 um per level (quad-22) placement read -1.5 ps on one endpoint, but the
global route still left 58 overflowing cells at x 2.85 to 3.42 um, y 6 to
41 um, each over by 1 to 3, and its repair stopped::

  [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The nets crossing there are the port nets and the cone's own nets, three
for each port every 0.096 um of height. With the exp ports on every third
M4 track (y 4.236 to 78.972 um) and the time and scan pins moved to y 84 to
100 um (quad-23), the global route ended without overflow.

Clock tree, run quad-22
-----------------------

The tree stage now moves each leaf buffer to the median of its registers
(``move_leaf_buffers`` of ``flow/clock_leaves.tcl``, as in the partition):
82 leaf buffers moved, the largest by 37.9 um. On placement parasitics the
worst clock-pin slew is 82.3 ps at SS with 6 pins over 60 ps, and 60.2 ps at
TT with 1 pin over (quad-21's tree). Moving every clock gate to the median
of its registers before the tree was tried on the same placement and changed
nothing (column 0's gated registers 126.1 ps after its free ones, against
125.4), so it was not kept.

The port registers of ``clk`` (1,196 at the ends of paths from inputs and
the starts of paths to outputs) lie within 112.7 ps of their mean at SS
after the tree, against the limit of 44.4 ps. The late ones are the 16
read-slot copies of the export packer (about 885 ps against a mean of 814
ps), free registers at the west edge behind column 0's chain of five delay
buffers, which closes the 125 ps by which column 0's gated registers come
after its free ones; the early ones are the first stage of the core reset
synchronizer (701 ps) and one time register of column 3 (727 ps).

Global route, run quad-23
-------------------------

From the stage's log (``6_1_global_route.log``)::

  [INFO GRT-0096] Final congestion report:
  Total          9413254        767217            8.15%             0 /  0 /  0
  [INFO RSZ-0034] Found 9 slew violations.
  [INFO RSZ-0094] Found 292 endpoints with setup violations.
  [INFO RSZ-0046] Found 6234 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 1528 hold buffers.
  global route: overflow 0, worst setup slack -19.7 ps, hold -23.5 ps

No cell of the global route's congestion report lies in the spine. The
setup misses left are the configuration decoder's word registers, fed from
the ``cfg_in_data`` ports at the west edge (y 132 to 148 um) across about
100 um to the decoder beside column 0 (13 endpoints, -12.3 ps on placement
parasitics). The hold repair worked from -43.2 ps at FF
(``u_pipe0/cfg_rsp_rdata[36]`` into ``u_column0.rsp_rdata[36]``), as in
quad-15 (-23.8 ps after the same repair).

Packet budgets with the port buffers
------------------------------------

Worst slack of the packet paths through the port buffers on quad-23's tree
database, one session a corner, placement parasitics (the drawn nets
estimated between their pins), the partition by its SS and FF views of
pipe-18:

.. list-table::
   :header-rows: 1

   * - paths
     - setup at SS (ps)
     - hold at FF (ps)
   * - ``tm*`` inputs into ``in_*``
     - +20.9
     - +49.6
   * - ``in_ready`` to ``tm*_ready``
     - +220.1
     - +72.3
   * - ``out_*`` to ``mac*`` outputs
     - +271.5
     - +5.8
   * - ``mac*_ready`` into ``out_ready``
     - +25.6
     - +59.2

quad-15 missed hold on the traffic manager's inputs by 11.1 ps at FF with
no cell on those nets; with the buffer the margin is +49.6 ps on pipe-18's
views, whose minimum input budget was 0. The partition's new budget of
-15 ps moves its own hold requirement on ``in_*`` by that much, so the top
keeps about 35 ps against the new views. These figures rest on placement
parasitics and are estimates until the route stage's extraction.

The partition's GDS in the top
------------------------------

The top's GDS structure was checked with KLayout's Python on a stream of
quad-23's tree database with fill (``filler_placement`` and the platform's
``def2stream.py``, as in the final stage, with pipe-18's GDS): the top cell
``telemetry_quad`` holds one cell ``telemetry_pipe`` (734,020 instances of
its own), placed eight times, four R0 at y 128 um and four mirrored at y
100 um, at x 39.744 + 160.128 c. No filler of the top lies over a
partition, and the only top-level instances inside a partition's outline
are vias (8,992 ``VIA67`` landings and the grid's V6 to V8 arrays); the
top's own shapes inside the outlines are on M9 only. No flattened copy of
the partition is in the stream. The check was not repeated on a routed GDS.
