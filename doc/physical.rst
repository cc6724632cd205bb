Physical design
===============

Both levels are built by the project's own Yosys and OpenROAD scripts, one
script per stage, each reading the previous checkpoint and writing its own
under ``build/<level>``. ``make`` redoes a stage when the content of its
inputs changes. Every tool runs with 8 threads, except Yosys and ABC, which
run in one.

Partition
---------

Synthesis
~~~~~~~~~

``flow/synth.tcl`` reads the RTL with ``read_slang`` and maps it to the SS
Liberty of the L, R and SL flavours. The flops are taken from the L flavour
and only from the DFFHQN family, which has a scan twin (SDFH). DFFHQx4 and the
negative-edge and asynchronous flops are barred. The clock gates stay the
ICGs that the ``clock_gate`` wrapper instantiates, and the macros are black
boxes from their Liberty. The top uses the same script with
``telemetry_pipe`` as a black box.

The stock full-adder map and Yosys's generic ABC pass are left out, adders
take a Kogge-Stone carry chain, and ABC maps with the platform's delay script
against 888.8 ps. On this kit, logic of this size mapped with the stock adder
map missed 800 ps by about 160 ps after placement. The SL share after
synthesis is about 10%, against the limit of 28%.

Outline
~~~~~~~

The outline is derived from the synthesized area with the scan flops
swapped in, at a starting utilization of 48% with the macros counted. The
height ``H`` is the value with ``H + 16`` a multiple of 12 um (80, 92, 104,
...) that is nearest the 3:2 outline, and the width then gives 48%, but
never more than the width that keeps the outline within the
specification's 13,700 um2. The core is inset 1.08 um at the sides and the
bottom, and its top falls on a whole number of 270 nm rows.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - cells, flops, clock gates at synthesis
     - 30,713, 8,968, 42
   * - cell area with scan flops
     - 5,137 um2
   * - macro area (LEF)
     - 1,204 um2
   * - core area at 48%
     - 13,210 um2
   * - outline (die)
     - 148.608 by 92.000 um (13,672 um2)
   * - core
     - 146.448 by 89.640 um (13,128 um2), 332 rows, 48.4%

The figures are from the synthesis of the RTL at commit f6c5d36 (run
pipe-28), and the outline follows the RTL at every run. The measured area
is about the estimate of 6,000 um2 (4,800 of cells and 1,204 of macros), so
the height is the planned 92 um. At 48% the width would be 149.904 um and
the outline 13,791 um2, so the width is held to 148.608 um and the
partition starts at 48.4%. The RTL of commit a5ecb3e (30,351 cells,
5,086 um2 with scan flops) gave 148.608 um at 47.9%.

Macros
~~~~~~

The four macros stand in one row along the outer (north) edge, flush with
the core top so that no short row is left above them. From west to east:

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - orientation
     - pin side
   * - ``u_stat_depth``
     - ``fakeregfile_128x64``
     - MY
     - east
   * - ``u_profile``
     - ``fakeram7_128x64``
     - R0
     - west
   * - ``u_stat_bytes``
     - ``fakeregfile_128x64``
     - MY
     - east
   * - ``u_stat_count``
     - ``fakeregfile_128x64``
     - R0
     - west

Each pair faces a 16.2 um channel of logic. The channel between
``u_stat_depth`` and ``u_profile`` holds the average and marking loop, and
the one between ``u_stat_bytes`` and ``u_stat_count`` the counters. The two pairs stand back to back 1.08
um apart. The cluster is centred at 45% of the width, west of centre. Every
macro has a 1.08 um keep-out in which rows are cut, which leaves rows of
14 um in each channel, the shortest that still gets a tap.

Rows and taps
~~~~~~~~~~~~~

``TAPCELL_ASAP7_75t_R`` is placed every 25 um in every row and as the end cap
of every row, so every cell is within the kit's 30 um of a tap. No row
shorter than 14 um is left beside a macro.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layer
     - order
   * - west
     - ``in_valid``, ``in_ready``, ``in_sop``, ``in_eop``, ``in_queue``,
       ``in_qdepth``, ``in_len``, ``in_port``, ``in_ts``, ``in_data`` (601)
     - M6 stubs
     - north to south, bit 0 first
   * - east
     - ``out_valid``, ``out_ready``, ``out_sop``, ``out_eop``, ``out_bytes``,
       ``out_data`` (523)
     - M6 stubs
     - north to south, bit 0 first
   * - south, west of ``clk``
     - ``rpt_*``, ``cfg_req_*``, ``cfg_rsp_*``
     - M5
     - west to east, bit 0 first
   * - south, centre
     - ``clk``
     - M5
     -
   * - south, east of ``clk``
     - ``time_*``, ``rst_n``, ``pipe_id``, ``scan_en``, ``test_mode``,
       ``scan_in``, ``scan_out``
     - M5
     - west to east, bit 0 first

The packet pins are M6 stubs that run in from the edge, so that the top can
land M7 on them over the partition. The top draws each packet net down its
own M7 track (see Top, Packet buses). The northmost stub of a bus takes the
free M7 track nearest the partition's edge, the next stub the next track,
and so on inward. Each stub therefore runs only as far as its own landing
plus 0.3 um for the via's enclosure, rounded up to the 54 nm grid. The
landings follow from the top's grid, which the partition reads from the
committed list of the top's M7 strap columns over it (the partition's IR
feed points, ``flow/pipe/landings.toml``), so the floorplan is redone when
that list changes. The top's M7 pairs repeat exactly once per partition
pitch (18 pairs at 8.896 um in a pitch of 160.128 um), and its vertical
tracks lie at 0.016 um plus a multiple of 0.064 um in every partition's
coordinates, since every partition stands on the top's 0.576 um grid. A
track is free when it clears each 0.544 um M7 strap by 0.1 um, which leaves
about 13 free tracks per um. The input stubs run from 0.54 um at the north
end to 46.6 um at the south end, and the output stubs from 0.59 to 41.6 um.

Stubs use only M6 tracks outside the bands and at least 0.1 um from the M6
straps, 810 tracks on each edge at a height of 92 um, and are spread evenly
over them. At 0.084 um from a strap, pdngen cut the strap short where the
stub ran beside it, and the grid stage now fails on a strap that does not
span the core.

The grading keeps M6 over the macros free of stubs. The macros stand in the
north third of the height, where the stubs are shortest: the input stubs
beside them end by 18.1 um, west of ``u_stat_depth`` at 29.2 um, and the
output stubs begin at 132.4 um, east of ``u_stat_count`` at 104.5 um. With
stubs of one length (50 um, runs up to pipe-18), M6 from x 0 to 50 um and
from 98.6 um to the east edge held only stubs and blockages, over
``u_stat_depth`` and beside ``u_stat_count``, and the input nets dropped from
their stubs onto the depth memory's west side, where most of the routing
shorts of runs pipe-16 and pipe-18 lay.

The spine pins sit on M5 tracks between the M5 straps and are spread evenly
over each half of the south edge. The sideband of the packet buses is at the
north end, near the statistics macros.

No partition wire may use M6 beside a stub. After the grid is built,
``flow/pipe/pdn.tcl`` sweeps each edge's stubs, the straps and the bands from
south to north and blocks every M6 gap between them, one spacing clear of
each, from the edge as far as the longer of the gap's two neighbours
reaches, plus one spacing. A stub shorter than a neighbour also gets its own
track blocked past its end as far as that neighbour. Beyond that, M6 is the
partition's. The top's abstract of the partition (``flow/quad/abstract.tcl``)
obstructs M6 slice by slice over the height, from the end of what reaches in
from the west edge to the start of what reaches in from the east, and over
the bands and straps across the whole width, so the top sees M6 open only
beside the stubs, and nowhere that the partition may route.
``scripts/check_floorplan.py`` computes each stub's landing from the same
strap list and fails when a stub stops short of its landing plus the via's
enclosure or runs more than 1 um past it (``make test-floorplan`` shows both
failing). The top's bus stage fails when a landing's enclosure misses its
stub on any of the eight copies.

Layers and bands
~~~~~~~~~~~~~~~~

Signals route on M2 to M6, and the clock on M4 to M6. The M6 bands are 4 um
high on a 12 um period centred on the partition's centre line (46 um at a
height of 92 um), seven of them. Each band has an M6 routing blockage across
the whole width, and neither straps nor pins enter it.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - layer
     - shape
     - width
     - pitch
   * - M1, M2
     - rails on every row
     - 18 nm
     - 0.54 um for each net
   * - M5
     - VDD and VSS straps
     - 0.12 um, 72 nm apart
     - 4.32 um
   * - M5 over the macros
     - VDD and VSS straps to the M4 supply pins
     - 0.12 um
     - 0.54 um
   * - M6
     - a VDD and VSS pair on either side of each band, VDD nearest, 0.1 um
       clear of the band
     - 0.288 um, 72 nm apart
     - 12 um

The M6 straps are the partition's supply pins. The top lands its M7 straps
on them by V6, at most 10 um apart for each supply, and the partition's
drop is measured from those landing points. The grid uses no via above V5,
so the V6 cut pitch is the top's.

The pitches are sized for 46 mW at 0.7 V, 65.7 mA in each rail, of which
31.0 mA is the macros' (8.86 mA for each 1R1W macro and 4.43 mA for the
single-port macro, from the kit's typical views). The partition's share of
the drop is 0.8% of 0.7 V, 5.6 mV in each rail. The standard cells draw
34.7 mA over about 12,300 um2, 2.8 uA/um2, taken as 3.5 uA/um2 for uneven
density. Sheet resistances are the kit's (M1 1.27, M2 0.83, M5 0.46, M6
0.38 ohm per square), and a cut is 17.2 ohm on V2 and V3 and 11.8 ohm on V4
and V5. pdngen puts 3 cuts of V2 and 2 of V3, V4 and V5 at each crossing. A
strap of length ``L`` fed at both ends under a uniform load ``I`` drops
``I R L / 8``.

.. list-table::
   :header-rows: 1

   * - drop in one rail
     - standard cells
     - 1R1W macro
   * - M1 and M2 rails between M5 straps (4.32 um)
     - 0.12 mV
     -
   * - V2 to V4 from rail to M5 (20 ohm, 8 uA)
     - 0.16 mV
     -
   * - V4 onto the macro's M4 pins (666 crossings)
     -
     - 0.08 mV
   * - M5 between same-net M6 straps (7.5 um)
     - 0.41 mV
     - 0.46 mV
   * - V5 (5.9 ohm a crossing)
     - 0.54 mV
     - 0.56 mV
   * - M6 between M7 landings (10 um)
     - 0.35 mV
     - 2.44 mV
   * - total
     - 1.6 mV (0.23%)
     - 3.5 mV (0.51%)

The macros set the grid. Each 1R1W macro's 8.86 mA reaches the six M6
straps of each net that cross it, and each carries about 1.5 mA to the
nearest landings. M6 straps of 0.544 um would halve that term, but they
would take 16 more M6 tracks in every period, which the packet stubs need.
The M5 straps over the macros are eight times denser than the core's for
the same reason, and M5 there carries few signals. The macro grid reaches
0.81 um beyond each macro's top and bottom edges, inside the rows' 1.08 um
keep-out, so that the core's M5 straps, which end one spacing short of it,
still cross the last rail beside the macro. With the grid at 1.08 um the
VSS rail along the foot of the profile memory was fed from its ends only and
dropped 1.50% (run pipe-9). These figures rest on
typical-only macro views and are estimates. The IR check at sign-off, fed
at the landing points, replaces them, and its figures are under Static drop
at peak.

Scan
~~~~

``flow/scan.tcl`` replaces every DFFHQNx1 to x3 with SDFHx1 to x3 of the same
flavour by odb before placement, with ``SE`` on ``scan_en``, so the placed
timing includes the scan flops. After global placement the flops are split
by x into four strips of equal count, and each strip is stitched as a U, up
its west half and down its east half, in 5.4 um rows of alternating
direction. Each chain then starts and ends at the spine side. ``scan_in[n]``
feeds the first flop and a buffer from the last flop drives ``scan_out[n]``,
replacing the tie that the RTL leaves on the port. SDFH has only ``QN``, so
every stage of a chain inverts. A chain never ends on the first stage of a
synchronizer.

Placement
~~~~~~~~~

Global placement is timing-driven at a target density of 0.62 with one site
of padding on each side of every cell. It is not routability-driven,
because the placement routes globally without overflow and the routability
mode costs two minutes. Every port then gets a buffer (``buffer_ports``),
and ``repair_design`` and detailed placement follow. The case analysis on
``scan_en`` and ``test_mode`` is lifted for the buffering and the repair,
because both pass over constant nets and would leave the scan enable
driving every scan flop unbuffered. Timing is
reported at SS with the OCV derates and the uncertainty, with ideal clocks
and the platform's wire estimates, and M5 for the clock. Every failing
endpoint is listed in ``build/pipe/reports/4_place_paths.rpt`` with its
startpoint and the number of cells between them, for the RTL.

Clock tree
~~~~~~~~~~

The macros' clock pins are taken off ``clk`` before the tree is built,
because the tree builder would give them a tree of their own, clocked well
apart from the registers. The tree is built with BUFx4 to BUFx12 (LVT),
clusters of at most 12 sinks within 25 um, and the clock estimated on M5.
The global router gives the clock layers (M4 to M6) only to the tree's
inner nets; a net that clocks a register is routed like a signal, and in
practice on M2 and M3, at about twice the resistance per micron of M5. With
clusters of 20 sinks within 40 um, stage 3's beat-clock leaf 12 ran 126 um of
M2 and M3 with 97 vias and reached 95.1 ps of slew at SS routed, 83.4 ps at
TT on 9 pins against the limit of 60 (run pipe-23). Smaller clusters shorten
each leaf's wire, and the tree builder balances them itself; splitting the
leaves after the tree had cost 28 ps of hold. The tree builder also leaves a
register now and then on a net that drives a level of buffers, which then
routes as a leaf on M2 and M3 across the block (``u_stats.u_config.cfg_rsp_valid``
on a net of 10 leaf buffers, 72.5 ps at SS on global-route parasitics in the
first trial of the smaller clusters); such a register gets a BUFx4 of its own
beside it, so that the inner net clocks no register (3 registers in run
pipe-24). On pipe-23's floorplan and stages, global route read a worst
clock-pin slew of 103.0 ps at SS with 37 pins over 60 ps; run pipe-24 read
61.9 ps with 1 pin over 60.
A leaf of the tree builder's own levels can still take registers far
apart (in run pipe-27, 9 registers of ``u_stats.stage1_clk`` over 42 um,
driven from one end, at 150.8 ps of slew at SS on global-route
parasitics), so every leaf whose registers spread over more than 30 um is
split in two, up to three times (9, 7 and 2 leaves in run pipe-28). Run
pipe-28 still read 109.6 ps on ``u_stats.stage1_random[15]``, on a split
leaf of 4 registers over 28 um whose wire runs beside the macros.
Each macro then gets a BUFx12 beside its clock pins, driven from the parent
of the nearest register leaf, so the macro sees about a leaf's latency.

The tree builder places each leaf buffer by the tree's topology, and a gated
branch whose registers are spread over the partition (the statistics loop's
stage 2) left leaf buffers 20 to 43 um from their registers' middle. Their
long leaf wires set the clock-pin slew at TT (107.6 ps against 60 in run
pipe-18). Right after the tree is built, every leaf buffer that is more than
5 um from the median of its sinks is moved there, and detailed placement
finds it a site (``flow/clock_leaves.tcl``).

The clock nets get a rule of double spacing at the default width. The plan
gave them double width as well, but at double width the kit's M4 rule
against even multiples of the minimum width (M4.W.3) left 235 DRC markers on
the clock wires in run pipe-18, which a stock block does not have, and the
router's Rect Only markers on them went away at the default width (trial
pipe-20). The constraints are read
again with the clock propagated, because the port budgets count from the
mean clock arrival, and setup and then hold are repaired at both corners
with 10 ps of margin each. The stage reports the port registers' spread
about their mean, the late arrival at SS and the early one at FF.

Routing
~~~~~~~

Global routing runs on M2 to M6 with a quarter of every layer held back,
followed by two rounds of repair with global-route parasitics, since hold
opens again once the repaired nets are rerouted (stage ``6_1_global_route``).
Where the second round's route leaves a setup miss, a last round repairs
setup alone on the new route's parasitics: in the first trial of the
smaller clock clusters, three packet inputs behind four or five hold
buffers came out at -33.0, -8.9 and -5.0 ps after the second round, and at
-0.0 ps after the last. The stage reports the worst clock-pin slew on the
global route's parasitics.
A harder derating of M2 to M4 (0.5, 0.4 and 0.3), meant to move wire off
M2, where most of the detailed router's first-pass markers were, left the
global route unfinished after 40 minutes (run pipe-7), so every layer stays
at 0.25. Detailed routing starts only from a global route with no overflow
and setup within 40 ps of closing (run pipe-28 was routed from -39.4 ps).
The router ends at its 36th pass and writes its markers every 4 passes:
run pipe-31 held 6 markers (M2 end-of-line, M3 spacing) from its 35th pass
to its 52nd, while each of its stubborn-tile passes grew from 3 to 26
minutes, and was stopped after 4.4 hours. The router gives the same
markers at every pass on 8 and on 12 threads (runs pipe-31 and pipe-32).
The six lie in the south-west corner beside the core's strap pair at x
19.4 to 19.7 um, two of them against its VSS shapes on M3, among the
packet inputs' hold buffers and the report's data registers (173 hold
buffers among the 397 cells that reach into x 15 to 24 um, y 0 to 6 um, on
pipe-31's global route; 170 of 395 on pipe-28's). Markers that the router leaves fail the sign-off's routing
check. A step that moved the cells at each marker and routed their nets
again made them more (run pipe-32, ``runs/final_closure.rst``) and is not
part of the flow. The ECO route stage's incremental route is in
``flow/pipe/route_again.tcl``, which takes up the packet nets beside a stub
on which the router stops with DRT-1231 (below). At global
route, slew and capacitance are repaired with 15% and 10% margins, setup
with 10 ps and hold with 15 ps, since the routed wires are longer than
the global route's (runs/closure_pass.rst). The stage
writes its database after the antenna check, and extraction and timing wait
for the later stages.

The ECO stage (``flow/pipe/eco.tcl``, ``6_eco``) works on the routed
database and adds no wire. The routed wires are extracted first, in a
session of their own (``flow/pipe/extract.tcl``), because the router does
not cope with a database extracted in its own session (run pipe-13). The
stage then moves cells to another flavour of the same layout: to a faster
one on failing setup paths and on drivers of pins over the slew limit, and
to a slower one on every path under 8 ps of hold at FF, while setup through
the cell keeps 20 ps. The sign-off read the stage's +6.8 ps as -0.7 ps in
run pipe-22, hence the 8 ps. Registers keep their flavour, since a
register's flavour changes the load on its clock leaf (a trial that swapped
registers moved a scan input's hold at SS from +0.4 to -0.5 ps). The swaps
are written as a list and applied to the routed database by
``scripts/apply_swaps.py``, which fails if a routed net changes. On
pipe-22's route the stage made 9 swaps and every timing item of the
sign-off passed (``runs/eighth_closure_pass.rst``).

The next stage (``flow/pipe/eco_route.tcl``, ``6_eco_route``) adds buffers
and resizes drivers only for a hold miss or a slew violation that the
swaps leave, routes again only the nets that they touch (the packet nets
keep their wires; on DRT-1231 the packet nets whose stubs end within 3 um
of the stopped one are taken up too, up to 6 times), and keeps the new cells only when
its router ends with no violation; otherwise it passes the swapped
database on. It no longer splits clock leaves: in run pipe-22 the splits
and their hold buffers left the router with 137 markers.

The final stage adds filler cells and writes the
database, DEF, netlist, the parasitics under each corner's name and the GDS,
which ``def2stream.py`` from the platform's utilities merges with the kit's
cell layouts. The macros ship no layout, so their cells stay empty in the
GDS.

Top
---

Synthesis and partition views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top is synthesized by ``flow/synth.tcl`` with ``telemetry_pipe`` as a
black box. The black-box instances leave Yosys with the partition's internal
parameters attached, which the timer's netlist reader refuses, so they are
removed from the netlist. The partitions keep their own defaults. At the
first synthesis the top had 13,240 cells. At commit a5ecb3e it has 14,881
cells, 4,759 flops and 44 clock gates in 2,305 um2.

The top sees each partition through views written from the partition's
placed database by ``flow/quad/abstract.tcl``. The LEF comes from
``write_abstract_lef -bloat_occupied_layers``, so M1 to M6 are blocked over
the whole partition except at its pins. Its M6 supply pins are cut into
2 um pieces before the LEF is written. The drop analysis ties the current of
an instance to the centre of each of its pin shapes, and whole straps would
feed each partition at the middle of every strap only. The Liberty views for
SS, TT and FF are written in one session each, from the partition's
constraints without their drivers and loads, because ``write_timing_model``
adds both to every arc.

Outline
~~~~~~~

Every dimension follows from the partition's outline in its LEF. The
partitions stand on a 0.576 um grid in x, the common multiple of the M3, M5
and M7 pitches, so that each copy sees the top's vertical tracks alike. The
channel is the widest that keeps the partition pitch on that grid and at most
12 um. The east margin is one channel wide.

The height is set by the band lattice. The partition height plus the spine
must be a multiple of 12 um, so that both rows' M6 bands fall on one
lattice. With a 92 um partition the spine can be 16, 28 or 40 um. At 16 um
the spine beside column 0 was filled to the global placer's limit of 45%,
and all but one of the 2,587 routing violations of run quad-15 lay there, so
the spine is 28 um, the next size on the lattice. The two rows and the spine
take 2 x 92 + 28 = 212 um. The outer margins make the die a whole number of
band periods: 212 + 12 rounded up to a multiple of 12 is 228 um, which leaves
8 um on each side. The die is 680.256 by 228 um, 155,098 um2, within the
die-area goal of 160,000 um2. The next band period (240 um) would give
163,261 um2.

.. list-table::
   :header-rows: 1

   * - quantity
     - rule
     - value
   * - partition
     - its LEF
     - 148.608 by 92.000 um
   * - west column
     - about 40 um on the grid
     - 39.744 um
   * - channel and east margin
     - at most 12 um, pitch on the grid
     - 11.520 um
   * - partition pitch
     -
     - 160.128 um
   * - spine
     - at least 28 um, ``H`` plus spine a multiple of 12 um
     - 28.000 um
   * - outer margins
     - die height a multiple of 12 um
     - 8.000 um, of which the outer 4 um hold the port buffers
   * - die
     -
     - 680.256 by 228.000 um

.. list-table::
   :header-rows: 1

   * - instances
     - orientation
     - lower left corners (um)
   * - ``u_pipe0`` to ``u_pipe3``
     - R0
     - (39.744 + 160.128 c, 128.000)
   * - ``u_pipe4`` to ``u_pipe7``
     - MX
     - (39.744 + 160.128 c, 8.000)

Column ``c`` holds ``u_pipe<c>`` and ``u_pipe<c+4>``. The north row has its
spine side to the south, the south row to the north.

Rows and bands
~~~~~~~~~~~~~~

Standard-cell rows are in the spine, the west column and the two port bands.
The east 5.9 um of the column is left free as the channel that faces the
packet-in pins of ``u_pipe0`` and ``u_pipe4``. Rows on the die's edges and
the spine rows that touch a partition are removed, because their outer rails
cannot be tied to the grid. Taps are placed every 25 um.

The M6 bands continue the partitions' lattice over the whole die: 4 um high,
centred on y = 54 + 12 k, 19 of them. The two outermost lie in the inner
half of each margin (y 4 to 8 um and 220 to 224 um). Each is an M6 routing
blockage across the full width, and no top strap or pin enters one.

The port bands are the outer halves of the margins, y 0 to 4 um and 224 to
228 um, with full-width rows (13 in the south, 14 in the north). They hold
the packet ports' buffers and nothing else: global placement sees them
blocked. The row at each die edge is left without buffers, so that no via
stack comes near the ends of the M5 port pins: with buffers in the south
edge row, whose stack pads begin 0.18 um above the pins, the router turned
port wires beside them and broke the M5 corner spacing 11 times (release
1.0); without them, run quad-29's sign-off found none.

.. list-table::
   :header-rows: 1

   * - room
     - contents
     - place (um)
   * - spine
     - column registers, report nodes, the configuration decoder beside
       column 0, trunk and H-tree
     - y 100 to 128
   * - column
     - the rest of the export packer, time-sync logic, west port buffers
     - x 0 to 34
   * - column, west edge at the exp ports
     - the cones of the ``exp_*`` outputs, with their port buffers
     - x 0.4 to 8.4, at each port's height
   * - port bands
     - one BUFx4 for each packet port
     - y 0.27 to 3.78 and 224.1 to 227.6

Each output of the export stream has its register cone (the lane registers,
the read-slot multiplexer and the port buffer) at its port's height, one
cell per level from the edge, so the output budget of 445 ps is spent on a
few microns of wire. The exp ports stand in bit order on every third M4
track from y = 4.236 um, so each read-slot copy of the packer serves 32
neighbouring ports. The levels stand 4 um apart, and on every second track
the nets into the cones overflowed the global route beside the edge.

The configuration decoder stays where global placement puts it, in the
spine beside column 0 (x 92 to 164 um). Its response data passes column 0
and the configuration registers there, and with the decoder moved to the
column north of the spine, turned so that its own distances were kept,
setup at placement went from -4.8 to -307.7 ps (runs quad-21 and quad-20,
runs/seventh_closure_pass.rst). The 28 um spine is its room.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layer
     - place
   * - north
     - ``tm<n>_*``, ``mac<n>_*`` for n = 0 to 3
     - M5
     - at the die edge over the net's M7 track
   * - south
     - ``tm<n>_*``, ``mac<n>_*`` for n = 4 to 7
     - M5
     - as on the north edge
   * - west, spine centre line
     - ``clk``, ``rst_n``
     - M4
     - y = 114 and 113.04 um
   * - west, above the spine
     - ``cfg_*``, ``scan_en``, ``test_mode``
     - M4
     - y = 132 to 148 um
   * - west, below the spine
     - ``tod_*``, ``scan_in``, ``scan_out``
     - M4
     - y = 84 to 100 um
   * - west, south part
     - ``exp_*``, bit 0 first
     - M4
     - y = 4.236 to 78.972 um

The packet ports are placed by the bus stage (see Packet buses) on the M5
track nearest the M7 track that the net runs down, so each bus keeps its bit
order along the edge over its partition's stubs.

Bump map
~~~~~~~~

VDD and VSS enter the block only at bumps, which stand on a 45 um array over
the whole die in a checkerboard. Each bump lands on M9 as a 20 um square of
seven 1.8 um strips, which are the block's only supply pins. The array holds
as many 45 um steps in each direction as keep every landing inside the die,
and it is centred on the die. Bump ``B<row>_<column>`` counts rows from the
south and columns from the west, and VDD is at the bumps whose row and
column add up to an even number.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - pitch
     - 45 um in x and y
   * - array
     - 15 columns by 5 rows
   * - bumps
     - 75, of which 38 are VDD and 37 VSS
   * - landing
     - 20 by 20 um on M9, seven strips of 1.8 um
   * - first bump, ``B0_00`` (VDD)
     - (25.128, 18.000) um on a die 216 um high, (25.128, 24.000) um on
       one 228 um high
   * - sign-off feed points
     - 35 on each landing, five along each strip: 1,330 on VDD and 1,295
       on VSS

.. figure:: images/telemetry_quad_bumps.png

   Bumps over the top's floorplan, with the M9 straps between the landing
   columns and the M8 straps across the die, drawn from the final database of
   run quad-15 (680.256 by 216 um).

The map is generated, never edited. ``flow/quad/bumps.py`` writes the bump
table ``flow/quad/bumps.csv`` (name, net and the centre of each bump in um)
and the sign-off feed points ``flow/quad/bump_sources.toml``, which the top's
sign-off configuration includes, and the first line of each says that it is
generated. ``make bumps-quad`` runs it on the die that the floorplan stage
reports (the ``die`` line of ``build/quad/reports/2_floorplan.txt``). The
grid stage runs the same script in its checking mode first and fails when
either file does not match the floorplan's die, so both are written again
and committed with any change of the outline. ``make bump-map
QUAD_RUN=<run>`` then draws the picture from ``build/quad/6_final.odb``
(``QUAD_BUMP_DB`` names another database). It takes the die, the
partitions, the straps and the landings from the database, and fails when a
bump of the table is not a landing of its own net there. On a die 228 um
high the array keeps its 15 by 5 bumps and moves 6 um north.

Power grid
~~~~~~~~~~

The top's grid carries the supply from the bump landings down to the
partitions' M6 pins and to the rows of the spine and the column.

.. list-table::
   :header-rows: 1

   * - layer
     - shapes
     - width
     - pitch for one supply
   * - M9
     - landings, seven strips in 20 um
     - 1.8 um
     - 45 um array
   * - M9
     - four VDD and VSS pairs in each 25 um between landing columns, 1.9 um
       clear of the landings
     - 1.6 um, 1.2 um apart
     - four in 45 um
   * - M8
     - VDD and VSS straps over the whole die
     - 1.6 um, 1.2 um apart
     - 5.6 um
   * - M7
     - VDD and VSS pairs over the whole die, one pair astride each
       partition's centre line
     - 0.544 um, 0.656 um apart
     - 8.896 um (18 in a partition pitch of 160.128 um)
   * - M6
     - a VDD and VSS pair in the middle of each gap between bands, spine and
       column only
     - 0.288 um
     - 12 um
   * - M5
     - VDD and VSS straps, spine and column only, the first pair 2.7 um in
       from the west edge, clear of the export ports' M4 pins
     - 0.12 um
     - 5.4 um
   * - M1, M2
     - rails on every row
     - 18 nm
     - 0.54 um

The M1 and M2 rails of the port rows join the M7 straps by stacked vias
from M2, at every crossing, in a pass of their own after the grid. An M4
blockage over the rest of the die keeps that pass to the port rows, since
everywhere else the rails reach M5 straps.

Vias use the cut pitches that the kit's rules need above M6: 78 nm for V6 and
V7 and 114 nm for V8. Over the partitions the M7 straps land on the
partitions' M6 supply pins by V6. The platform gives M8 and M9 no resistance,
so the flow's own drop analysis sets them to the sign-off's 0.401 ohm per
square (``set_layer_rc -resistance 0.01``).

The M7 pitch is set by the partition's drop, which is measured from the
landing points and needs them at most 10 um apart for each supply. Repeating
exactly once per partition pitch gives every copy the same landings. M7 is
also the only layer on which the top reaches the stubs over a partition, and
the pairs take 13% of its tracks. M8 and M9 carry power only, so they are
filled as far as the width and spacing rules allow (2 um at most, and 1 um
between wide shapes).

The grid is sized for the plan's peak of 380 mW at 0.7 V, 543 mA in each
supply, with the top's share of the drop at 1.6% (11.2 mV). A partition
draws 65.7 mA over 14,467 um2, 4.54 uA/um2, and a bump over a partition
serves 4,050 um2 of its own supply, 18.4 mA. The sheet resistances are the
kit's, 0.401 ohm per square on M7 to M9, and a V6 or V7 cut is 8.2 ohm. Over
the 45 um array the mesh has 1.40 ohm per square across (M8) and 2.01 along
(M9 with M7), 1.68 on average. A bump landing of radius ``a`` = 11.3 um
feeding its cell of radius ``b`` = 35.9 um drops
``I R (ln(b / a) - 1/2) / 2 pi``.

.. list-table::
   :header-rows: 1

   * - drop in one supply, bump to partition pin
     - value
   * - spreading from the landing over M8, M9 and M7
     - 3.2 mV
   * - M8 from a landing to the first M9 pair (3.6 straps each side, 1.9 um)
     - 1.2 mV
   * - V8 under the landings
     - below 0.1 mV
   * - M7 between M8 straps (5.6 um)
     - 0.1 mV
   * - V7 and V6 at each landing (0.26 mA each)
     - 0.1 mV
   * - total
     - 4.7 mV (0.67%)

This is 0.84% at 1.25 times peak, against the top's share of 2.0% there. The
margin covers the macros' power, which rests on their typical-only views.

The flow's own drop analysis (``make ir-quad``) feeds the grid at the bump
landings, draws 46 mW in each partition and spreads the rest of 380 mW over
the top's cells. It reads 1.55 mV on VDD and 1.75 mV on VSS (0.22% and 0.25%).
That is less than the derivation because the analysis joins all pin pieces of
one partition through the instance, so it reports the drop to the landings
as a whole and not to the worst one. The derivation above is the figure to
hold the grid to. Both rest on the plan's peak power and on typical-only
macro views, and are estimates. The sign-off's check of the routed top
lumps the partitions in the same way, and its figures are under Static drop
at peak.

Placement
~~~~~~~~~

Global placement runs in the placer's routability mode at a target density
of 0.45 over the rows of the spine and the column, with the port bands
blocked. The blockages are removed before the legalizer runs, because it
counts a fixed cell under a blockage as off its row. At 0.6 the spine's west
end, beside the configuration decoder and column 0, filled to 54% and
overflowed the global route after the tree, while the column beside it was
11% full (runs/quad_route.rst); the spread cost about 17 ps of setup at
placement. An earlier flow then moved every register
of ``u_column<c>`` and ``u_node<c>`` under its column and left their logic
behind, which filled the spine with long nets between columns 2 and 3 and
overflowed the global route there, so the registers now stay where global
placement puts them (runs/quad_packet_buses.rst).

A register of ``u_column<c>`` that drives partition pins (``rst_n``,
``time_ns``, ``time_valid`` and ``cfg_req_*``) is then placed in the middle
of the spine at the mean x of those pins, together with the inverter or
buffer between it and the pins, and keeps the y that global placement gave
it, inside the spine. The pins of ``u_pipe<c>`` and ``u_pipe<c+4>`` share x,
so each such register lies within the spine's 28 um of both partitions.
With every such register on the spine's centre line, column 0's registers
and their repair buffers filled the middle 8 um of the spine to 80 to 97%
over x 72 to 100 um, and 2,149 of the router's 3,033 markers lay there (run
quad-7). The pins are found by query on the placed partition instances.
Each column keeps its own reset and time registers. They have the same
inputs in every column, and without ``keep`` on them synthesis merges them
into one set, which then drives all eight partitions from column 3.

The ports on the west edge get buffers in the column, and ``repair_design``
fixes slew and capacitance with margins of 15% and 10%, as after the tree,
and splits wires longer than 150 um, such as the scan nets between the west
edge and the partitions. Both take their cells
from the partition's list, without the kit's ``xp`` and ``x1p`` sizes. The
case analysis on ``scan_en`` and ``test_mode`` is lifted during this repair,
because both commands pass over constant nets. Before the repair, the
eight partitions' ``scan_en`` pins move to a net of their own
(``scan_en_partitions``), driven from the port buffer by one buffer: on one
net with the top's own scan flops and clock gates, the repair strung the
net into a chain of 43 buffers along those loads, 4.65 ns from the port to
the far partition at SS, against the 2,000 ps that the constraints document
gives the top in mode ``shift`` (runs quad-34 and pipe-28). On its own net
the repair buffers it as a tree along the spine. ``repair_timing -setup``
follows. The packet nets and their port buffers are left alone (see Packet
buses). Timing is reported at SS with the derates and
uncertainty and ideal clocks, with the partitions timed by their SS view.

The top's own flops are swapped for scan flops in the floorplan stage and
stitched after global placement by the procedures of ``flow/scan.tcl``:
chains 32 and 33 hold the ``clk`` flops, split by x, and chain 34 the
``tod_clk`` flops, found by tracing each clock pin back through gates and
buffers to its port. Chains 0 to 31 run inside the partitions.

The partition's views are written from its final database with its
extracted parasitics, each timing view in an OpenROAD session of its own.
They are written under the constraints of mode ``func`` with the case
analysis moved from ``scan_en`` to the scan flops' ``SE`` pins, so that
the views carry ``scan_en``'s setup and hold into the partition's clock
gates for the top's mode ``shift``.
The SS session also writes the mean clock arrival of the partition's
registers (``telemetry_pipe_SS_latency.txt``), which the top's clock tree
meets at its own registers.

Clock tree
~~~~~~~~~~

``flow/quad/cts.tcl`` takes the eight partition clock pins and every other
sink off ``clk`` and draws the trunk and H-tree itself. The trunk runs east
along the spine's centre line from the ``clk`` port, with a BUFx12 about
every 60 um, to the middle of the four column taps, and the H-tree splits it
twice with equal wire and buffers, with a buffer half way along each side of the first split. Each column tap (a BUFx8 in the spine at
the x of the column's partition clock pins, which the two rows share) drives
both partitions' pins and, through a root buffer, the column's own
registers. The column's clock gates hang from a second root buffer beside
it, so that a gated register's clock passes the gate and its branch in
place of the register tree, not after it. The west column's registers join
column 0. The tree builder then builds the trees below each root and below
every clock gate, with clusters of at most 12 registers within 25 um as in
the partition, and leaves the trunk and H-tree as drawn. A register that
it leaves on an inner net of the tree gets a BUFx4 of its own, also as in
the partition. The tree builder
moves the driver of each net that it is given to the middle of that net's
tree, which put the column roots up to 100 um from their taps in run
quad-25 and made the decoder's clock 170 ps late; the roots are therefore
held in place (FIRM) while it runs, and it puts a buffer at least every
60 um on its branches (``-distance_between_buffers 60``). Each leaf buffer
is then moved to the median of its registers (``move_leaf_buffers`` of
``flow/clock_leaves.tcl``, as in the partition), because a gated group
whose registers follow their data along the spine (``u_node1``'s output
registers over 80 um) left its leaf buffers at one end; in quad-23 it moved
82 leaf buffers, by up to 37.9 um. A leaf whose registers still spread over
more than 50 um (a leaf of 6 registers over 140 um of the spine in quad-25)
is split in two, up to three times, the copy on the same parent at the far
half's median (``split_clock_leaf``). Since run quad-33 the split starts
at 30 um: a level leaf of column 3 took 2 registers beside its buffer and
one 48 um away (66.9 ps at SS on global-route parasitics in a trial on
pipe-27, 44.3 ps worst on every clock pin with the split).

The partitions' registers sit a tree's insertion delay inside their clock
pins, and the spine's budgets count from the partitions' mean register clock
arrival, so each column's registers are delayed to meet the pin arrival plus
that latency. The script times both, inserts one BUFx4 between the tap and
the root to learn its delay, and then as many more as close the shortfall to
within about 15 ps; the chain feeds both roots. Before that, each column's
register root gets a chain of its own, which closes the gap between its
free registers and its gated ones: a gated register's clock passes the
gate root's tree, the gate and the gated tree, and in run quad-7 the free
registers came about 100 ps earlier, so the configuration decoder's port
registers lay 75 ps before the mean at SS. Nearly all port registers are
the export packer's and the decoder's, in the west column, and set the
mean. The export packer's free registers (its 16 read copies and the slot
registers) stand beside their ports at the west edge, about 100 um from
column 0's register root, and the tree builder reaches them through two
more buffers for the long wire; they were 54 to 72 ps after the mean at SS
in a trial on release 1.0's partition views (109.9 ps routed in run
quad-29). A late port register's branch is therefore taken up one level:
the highest buffer above it whose port registers are all more than 10 ps
late is driven from its parent's parent net, which skips one buffer and
keeps the wire, since the parent stands on the way, while any port
register is more than 30 ps late, three rounds at most (the trial: three
branches, spread 71.8 to 22.9 ps). A free port register elsewhere
(``u_column1.col_req_wdata[46]``, ``u_reset.u_core_sync.stage1``, 79 ps
early on quad-25's placement) gets delay buffers on its own clock pin
until it lies within 30 ps of the mean, four at most. The column taps share the trunk and the H-tree, so only
the paths below a tap are open to the OCV derates. The drawn trunk, H-tree
and taps are routed at double spacing and the default width, since twice
the width on M4 or M5 is an even multiple of the layer's width, which the
kit's deck forbids (M4.W.3, M5.W.3); the tree builder's own
nets keep the default rule, because with the rule on every clock net the
global router kept turning it off net by net in the 16 um spine and did not
end in three hours (runs/quad_route.rst). Timing is then repaired at SS
with the clock propagated and the constraints read again, slew and load with
margins of 15% and 10%. The stage reports the spread of the port registers
of ``clk`` about their mean and the worst clock-pin slew.

Every cell of the top keeps one free site on either side, in global
placement (``-pad_left 1 -pad_right 1``) and in every legalization after
it (``set_placement_padding``); the placement checks run without the
padding, since the fixed taps and port buffers stand side by side. Without
it, column 0's registers, the decoder and their buffers filled 4 um bins
beside the M5 strap pairs to 55 to 96%, and the router's markers of release
1.0 lay there; with it, run quad-29 ended with 3 router markers and 1 in
the sign-off.

Reading the constraints
~~~~~~~~~~~~~~~~~~~~~~~

The port budgets count from the register that ``at_mean_arrival`` finds
nearest the mean clock arrival when the constraints are read. The tree,
global-route, route and ECO stages and the flat-timing check therefore read
the constraints with the parasitics in: once with ideal budgets to define
the clocks and loads, then the parasitics, then the constraints with the
built tree, then the parasitics again for the output loads. Read before
any parasitics, the pick on run quad-28's routed database had an early
arrival of 347.8 ps at FF against a mean of 410.8 ps, and the stages repaired hold misses on the
partitions' ``out_ready`` pins that the sign-off does not see
(``runs/ninth_closure_pass.rst``).

Routing
~~~~~~~

Global routing runs on M2 to M7 with no layer held back, since the packet
buses are drawn before placement; at a derating of 0.1 the router did not
remove its last overflow in 30 minutes, and at 0 it ended in about a
minute. Setup and hold are then repaired with global-route parasitics at
SS and FF, the FF session reading the partition's FF view, with the
packet nets and the drawn clock nets kept from the repair. Slew and load
are repaired with margins of 15% and 10% for the router's detours, and with
the case analysis on ``scan_en`` lifted, as at placement and after the tree,
since the gates' test enables are loads of that net; hold is repaired
on placement estimates, because inside the router's incremental mode every
hold buffer made it update its routes over the whole die, and then again
on global-route parasitics after the router's incremental mode is closed.
Functional paths keep 30 ps in the first round and 20 ps in the second;
scan paths (a flop's QN to its neighbour's SI) keep 10 ps in both, as in
the tree stage: at 30 ps on every path the first round added 9,026 hold
buffers in release 1.0, more than 8,000 of them on scan paths, filled the
west column and column 0's end of the spine and reached the repair's
buffer limit before the decoder's inputs were mended. The scan inputs are
held out of the functional round by a hold false path, which is taken off
again for the scan round. A scan hop between two clock trees loses more
hold from this stage to the sign-off than 10 ps: in run quad-29 the hop
from ``u_column2.rsp_rdata[52]`` to ``u_column3.rsp_rdata[45]``, whose
capture register was clocked 77 ps after the launch register at FF, ended
at -5.8 ps. A scan input whose capture clock arrives more than 30 ps after
its launch clock, and whose hold is under the functional margin, is
therefore left in the functional round (65 and 15 such hops in the two
rounds of a trial on release 1.0's partition views, 57 more hold
buffers). The repair leaves a few endpoints under its margin (RSZ-0064);
in the same trial the hop from ``u_node3.turn[2]`` to
``u_node3.out_data[28]``, a free register into a gated one with no cell
between them, kept 6.6 ps at FF on global-route parasitics and came out at
-2.7 ps after the route, where the ECO's flavour swaps find no cell to slow.
Each scan input still under 10 ps on the stage's last global route
therefore gets a BUFx2 of its own ahead of it (``insert_buffer``; 35 in the
trial), and the top is routed globally once more. In run quad-30 the hop
from ``u_column2.rsp_rdata[52]`` to ``u_column3.rsp_rdata[45]`` (quad-29's
miss) still came out at -4.3 ps: its capture register is clocked 75 ps
after its launch register at FF, 48 ps of that on one leaf of
``u_column3``'s gated tree. Since run quad-31 a scan input whose capture
clock is more than 30 ps after its launch clock is given a buffer under
20 ps as well (39 buffers in quad-31). That hop still missed by 4.35 ps in
quad-31: on that stage's global route it kept 12.3 ps at FF, and its two
clocks lie only 15 ps apart at SS, where the criterion then measured them,
against 75 ps at FF, where hold is checked. Since run quad-33 the skew is
read from the hold check itself, at the corner that sets it: the required
time less the hold time and the 8 ps of hold uncertainty (the capture
clock, less the common path's pessimism) against the launch clock's
earliest arrival. In a trial on pipe-27's tree stage this flagged 147
hops under 30 ps of hold, where the measure at SS had flagged 43. Slew keeps a margin of 25% at this stage (26
pins of the export packer were over the limit at SS in release 1.0 after
15%). This is stage ``6_1_global_route``. Setup is repaired to a margin of 30 ps there, since
the export outputs and ``u_time`` came out up to 45 ps below the stage's
estimate once extracted from the routes (run quad-8). Detailed routing
(stage ``6_route``, 12 threads) starts only without overflow. It made
four router passes (3,033 markers left in run quad-7, from 21,213 after the one
pass of quad-6), later six (3 markers left in quad-29, 22 in quad-30, all
of those in one spot beside ``u_pipe4``'s spine edge), and since quad-31
its default passes, stopping when none is left (quad-31: 0 after 18
passes, 1,258 s). It then turns each packet net into an ordinary routed
wire and extracts the routes.

The ECO stage (``flow/quad/eco.tcl``, ``6_eco``) adds no wire. It reads the
route stage's parasitics. It first brings in late port registers: while
the latest port register of ``clk`` is more than 38 ps after the port
registers' mean at SS, the buffers below each clock gate whose port
registers are all more than 30 ps after it move to the faster flavour
(``flow/quad/port_clocks.tcl``). The tree stage balances these registers on
the placement's estimate of the clock wires, and routed, the branches above
the decoder's output-data and word gates came out slower than that: 43.4 ps
after the mean in OpenSTA on quad-33's route (48.7 ps in the sign-off,
against 44.4), where the tree stage read 22.2 ps and the global route 29.4
ps. On quad-34 the step moved 29 buffers and the sign-off read 39.0 ps at
SS. It then reads the parasitics again, since the session's incremental
timing read -763 ps after the clock swaps where a fresh session read +5.1
ps. It mends setup by moving the cells on the
failing paths to a faster flavour (``repair_timing -sequence vt_swap``),
slew by moving the driver of each pin over its limit to a faster flavour
unless setup suffers, and hold by moving the cells (not registers, port
buffers or clock drivers) on the paths under 10 ps at FF to a slower
flavour while setup through them keeps 20 ps.
The kit's R, L and SL cells share their layout but for the implant, so
the routes stand and only the GDS changes. The global router's incremental
mode must be open for ``swapMaster`` in that session, and in that mode every
swap takes up the wires of the cell's nets (311 open nets in the first ECO
of run quad-10), so the session only writes the list of flavour changes,
leaving out any other change of the repair, and fails if a cell was added
or removed. ``scripts/apply_swaps.py`` applies the list to the routed
database in a plain database session and fails if the number of routed
nets changes. A repair that adds or moves cells needs the router again, which
stopped on the partition's routed database (see the partition's ECO
stage). The final stage reads the ECO's database. The final stage fills with every
flavour's fillers, stops if a net shares its name with an instance (Verilog
has one namespace for both), and writes the netlist, the parasitics and the
GDS.

Packet buses
~~~~~~~~~~~~

Every packet port has a buffer (BUFx4) in its port band, in the SL flavour
for the partitions' inputs (the traffic manager's buses and the MAC's ready),
which with the R flavour missed setup by 18 ps at the partitions' pins (run
quad-23), and in the R flavour for their outputs. The net between
the buffer and the partition runs straight down one M7 track to the
partition's M6 stub and lands on it by one V6 (``flow/quad/buses.tcl``,
stage ``3_1_buses``, after the grid). The global router takes a macro pin
that spans more than one routing cell at its point nearest the macro's edge,
so it would bring every packet net to the partition's edge through a
channel, and it did (runs/quad_packet_buses.rst). These nets need no search,
so they are drawn. In each bus the stub nearest the die edge takes the free
track nearest the partition's edge, and so on inward, so the ports keep the
bus's bit order. The partition grades each stub to end at its own landing,
from the same straps, so the tracks are counted over ``u_pipe0`` and moved
by whole partition pitches. The M7 straps repeat exactly once per partition
pitch, so every copy lands alike, and the stage fails when a via's
enclosure misses its stub on any copy.

The M7 tracks over a stub zone are those clear of the top's M7 straps by
0.1 um. With a VDD and VSS pair every 8.896 um that leaves about 13 tracks
per um, and the 601 nets of ``tm<n>`` take 46.1 um and the 523 of
``mac<n>`` 41.1 um. The channels carry no packet net.

Each buffer stands in the band row and site that bring its partition-side
pin (``Y`` for an input, ``A`` for an output) nearest the net's M7 track, one
site clear of its neighbours and clear of the M7 straps. A bus of 601
buffers of 0.378 um over 45 um fills about five rows, and the two edges hold
4,496 buffers each in seven rows. The drawn net is, from the buffer up:

.. list-table::
   :header-rows: 1

   * - layer
     - shape
     - reason
   * - V1 to V5
     - a stack on the cell's M1 pin, on the row's M2 track 0.153 um above the
       row's foot
     - the pin is on M1
   * - M2 to M5
     - pads of 0.046 by 0.018, 0.018 by 0.046, 0.084 by 0.024 and 0.024 by
       0.084 um
     - each layer's minimum area
   * - M6
     - a jog of at least 0.07 um from the pin's x to the M7 track
     - sites (0.054 um) and M7 tracks (0.064 um) do not line up
   * - V6, M7
     - the track from the jog to the stub, and one V6 on the stub
     - the landing

The side of each buffer toward the die edge is an ordinary net from an M5
port pin on the edge, which the routers connect. The drawn nets are special
nets from the bus stage until detailed routing has finished, so that neither
router moves them or counts them as its own, and the route stage then
rewrites each as an ordinary routed wire. The buffers are fixed and marked
do-not-touch, because a new size or place would leave the drawn stack off
the pin.

The rails of the port rows reach the M7 straps by stacked vias from M2,
since the grid keeps M5 and M6 out of the margins (see Power grid).

Static drop at peak
-------------------

Each level's drop is the sign-off's ir check on its final database, at the
power that the sign-off's power check finds on the bench run ``workload``.
In that run every pipeline takes back-to-back 64-byte ECN-capable packets on
two queues with the MAC always ready, and every packet is marked, so every
macro is accessed in every cycle. This is the peak load of the
specification. The power check counts activity over the run's 1,600-cycle
throughput window, whose ends the bench prints as ``window_start_ns`` and
``window_end_ns`` and the ``[power]`` table of each level's sign-off
configuration names. The top's run counts each partition with the power of
the partition's own run.

The top is fed at its bump landings only (``flow/quad/bump_sources.toml``)
and the partition at the top's V6 landings on its M6 pins
(``flow/pipe/landings.toml``), so the two drops add. The limits at peak are
1.6% for the top and 0.8% for the partition, and ``make ir-sum`` holds their
sum at 1.25 times peak to 3%. The macros' power comes from the kit's
typical-only views (1.345 pJ on each clock edge, 21.7 mW of the partition's
40.5 mW), so every figure in this section is an estimate.

.. include:: ir_figures.inc

In runs pipe-18 and quad-15 the peak is below the plan's, 40.5 against 46 mW
in each partition and 326.7 against 380 mW in all, and both levels meet
their shares.

The partition's worst pins are BUFx12 clock buffers next to the macros.
``clkbuf_macro_1`` and ``clkbuf_macro_3`` drive the macros' clock pins from
the top rows beside ``u_stat_bytes`` and ``u_stat_depth``, above the last M6
pair (y 84.75 to 90.72 um). Their rails end at the macro's keep-out, and M5
feeds those rows from below only, so each buffer's current runs east along
its rail to the next M5 strap and down that strap to the M6 pair. They leave
0.2 mV of the partition's 5.6 mV. The next is a leaf buffer of the
statistics stage just below ``u_profile`` (4.31 mV on VDD). Fewer than 1% of
the partition's cells see more than 2 mV.

The top's worst pins are clock buffers of the register trees at the spine's
west end over column 0, its fullest part. Both the top's check and the
flow's own analysis join all M6 pin pieces of a partition through its
instance, so the top's figure for a partition is the drop to its landings as
a whole and not to its worst landing. The derivation under Top, Power grid
gives 4.7 mV (0.67%) to the worst landing. With that figure in place of the
top's, the sum at 1.25 times peak would be 1.80% on VSS, still within 3%.

``make ir-maps PIPE_RUN=<run> QUAD_RUN=<run>`` writes both pictures and
``doc/ir_figures.inc`` again from the results of each level's sign-off run
in ``build/signoff/telemetry_pipe`` and ``build/signoff/telemetry_quad``
(``IR_PIPE`` and ``IR_QUAD`` name other folders), and puts the run names into
the tables and captions. It reads each report's ir and power items, the ir
check's voltage files and the database that the check read. It fails when a
report has no ir check or when a voltage file's worst pin is not the
report's. It judges nothing, which is left to the sign-off and to ``make
ir-sum``. After the sign-off runs of the final databases it is run again and
its outputs are committed.
