Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second time by reading the plan against the
requirements. Each finding below was worked through as a concrete case. The
plan carries each fix, and the test or run named in the last column covers
it. Bench runs are named by their plusargs (see the verification plan).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Back-to-back marked packets of one queue. Packet and mark counters
       share a word of ``u_stat_count``, which was written at cycle 3 while
       the mark is only decided at cycle 5, so a second write two cycles
       later was needed and a same-queue successor read the word before its
       mark landed. The counter could not tell Not-ECT packets from marked
       ones.
     - high
     - ``u_stat_count`` is read at cycle 3 and written at cycle 5 with a
       bypass of its own. ECN capability is decoded from header bytes 12 to
       23 held in the descriptor. Only marked ECN-capable packets count.
     - ``queues``: one queue in consecutive cycles, every packet marked,
       counters read back, Not-ECT packets with MAC ready toggling.
       ``workload``: two queues at peak, all marked.
   * - R2
     - A one-beat telemetry packet that overflows, followed at once by the
       next. With one advance enable for all stages, stage 7 either loses
       the overflow bytes into the next packet or never sends the extra
       beat.
     - high
     - Every stage has a valid bit. Stages 0 to 6 advance when the next
       stage is empty or advancing, stages 7 and 8 when the output has
       space. Stage 7 sends the extra beat while stage 6 holds.
     - ``insert``: back-to-back one-beat telemetry packets at every
       metadata length, every beat against the model.
   * - R3
     - Back-to-back 64-byte telemetry packets that all overflow. A rigid
       front pipeline fills with packets that need two output slots each,
       and latency reaches 15 cycles.
     - high
     - The extra-beat flag is computed in the cycle after the handshake and
       drops input ready for exactly one cycle per overflowing packet. The
       bubble closes up in front of stage 7. Latency is 9 when idle and at
       most 10 sustained.
     - Latency measured in every run and asserted at most 11. ``insert``
       holds the sustained case at every length.
   * - R4
     - Core reset while MAC ready is held low. Every stage's clock gate is
       closed, so stage registers, the overflow register and the results
       queue keep stale values, and an old beat leaves after reset.
     - high
     - The enable of every gated group with a reset value includes the
       reset. Valid bits, pointers and state machines are not gated.
     - ``reset_core``: reset in mid-traffic with MAC ready held low through
       reset and initialization.
   * - R5
     - A read of a missing target, a truncated write followed by a read, or
       a packet cut by a core reset. The decoder waits forever or misframes
       every later packet.
     - high
     - The decoder frames on start and end of packet, checks the word
       count, answers errors with a status, times out a missing answer and
       discards words until a start of packet after a core reset.
     - ``config``: malformed, truncated, unknown-target, unknown-address
       and timed-out requests. ``reset_core``: a request cut by the reset.
   * - R6
     - BIST started under back-to-back traffic. Descriptors still in flight
       access the macros in the same cycles as the March, so good macros
       fail or packets are edited from undefined words.
     - medium
     - BIST holds input ready low and waits until the last accepted
       descriptor has written back, then runs, then repeats the reset
       initialization.
     - ``bist``: BIST under back-to-back minimum packets, all pass bits
       set, every packet against the model. The same run on the final
       netlists of both levels (``make bist-gls``, runs pipe-18 and
       quad-15), with a stuck bit and an aliased word clearing only their
       macro's pass bit (``make bist-fault-rtl``, ``make bist-fault-gls``).
   * - R7
     - After a core reset, or after a seed of zero, the LFSR is zero and
       stays zero, so every packet between the thresholds is marked.
     - medium
     - The LFSR resets to 1, and a written seed of zero loads 1.
     - ``marking``: seed 0 written, marking rate between the thresholds
       against the model's probability.
   * - R8
     - Eight pipelines sampling 1 in 4 at peak. A plain round robin chained
       along the spine gives column 0 all of its reports and column 3 a
       ninth of them.
     - medium
     - Weighted round robin at each node (1, 1 and the number of partitions
       upstream). Each partition counts its drops.
     - ``reports``: all eight pipelines at a high sampling rate, delivered
       and dropped counts per pipeline.
   * - R9
     - Flops counted from the pipeline come to about 8,400, not 6,300, so
       the cells fill 56% of the first outline, and 84 plus 20 um breaks
       the band lattice.
     - high
     - Estimates restated. The outline is derived from the measured area
       at 48%, and the partition height plus the 16 um spine is a multiple
       of 12 um.
     - First synthesis of each level (runs table) and the floorplan check
       script on utilization, band lattice and channel widths.
   * - R10
     - The kit's macro views draw 1.345 pJ per clock edge, 6.2 mW per 1R1W
       and 3.1 mW per single-port macro at peak, against 3.0 and 2.0
       estimated. The grid sized for 36 mW per partition meets about 46.
     - high
     - The grid and bumps are sized for 46 mW per partition and 380 mW in
       all. No extra macro power is added in sign-off. IR figures are
       marked as resting on typical-only views.
     - Power and IR checks of both levels at the peak workload: the top's
       sign-off power and IR pass (VDD 0.48%, VSS 0.46% from the bumps, run
       quad-8); the partition's VSS missed in run pipe-9 (1.50% against
       0.8%) on a rail that the grid did not reach, fixed in the grid for
       the next run (runs/second_closure_pass.rst).
   * - R11
     - The partition's IR run was fed along its whole M6 pins and the top's
       at its V6 landings, so the M6 strap between landings was counted by
       neither (about 0.3%).
     - medium
     - The top's M7 straps of each supply lie at most 10 um apart over the
       partitions, and the partition's IR run is fed at those landing
       points.
     - Partition IR fed at the 390 landing points and top IR from the bump
       landings, summed at 1.25 times peak by ``scripts/ir_sum.py``: the
       sums pass (VDD 1.60%, VSS 2.44% against 3%, runs quad-7 and pipe-9),
       the partition's VSS share does not (runs/closure_pass.rst).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The first fragment of a UDP datagram to the telemetry port matched
       the telemetry rule, got 32 bytes of metadata and then overlapped the
       next fragment by 32 bytes. A later fragment could match by chance
       and get metadata in the middle of user data.
     - high
     - A packet is a telemetry packet only with MF 0 and fragment offset 0.
       Fragments pass without insertion and can still be marked.
     - ``exceptions``: first, middle and last fragments.
   * - S2
     - A core reset after 10 beats of a 24-beat packet. The traffic manager
       is not reset and offers beat 11 without a start of packet, and the
       plan did not say whether it is dropped or forwarded.
     - medium
     - After a core reset each partition accepts and discards beats until
       the next start of packet, without descriptor, statistics or output,
       and counts them.
     - ``reset_core``: resets at first, middle and last beats.
   * - S3
     - Back-to-back overflowing packets with the extra-beat flag at stage 2.
       Registered ready falls too late to stop the third packet, so only
       one of the three spare cycles is left, and an added stage would
       break the 11-cycle limit.
     - high
     - For a packet of one beat the flag is taken from the input register
       in the cycle after the handshake, so ready falls one cycle earlier,
       which can be inside the next packet. Longer packets take their low
       cycle after their last beat. Latency is at most 10, which leaves one
       cycle for a timing stage.
     - Latency asserted at most 11 in every run. ``insert`` sustains
       overflow at every length.
   * - S4
     - The 64-bit ingress timestamp was built from the 32-bit ``ts`` with
       no rule for the upper half. Joining it to the current upper half
       puts a packet that arrived just before a wrap 4.29 s in the future.
     - medium
     - ``ts`` is the low 32 bits of nanosecond time. The ingress time is
       core time less the sign-extended 32-bit difference.
     - ``insert``: ``tod_ns`` preset just below a 32-bit wrap, and
       ``ts`` behind and ahead of core time by offsets of every magnitude.

Review of the closure plan
--------------------------

The plan for closing both levels (graded packet stubs, a wider spine, port
buffers at the top) was read with the requirements and the landed design by
a reviewer who had no part in it, who worked its cases through the kit's
track pitches and Liberty tables. The "covered by" column names the run
that settles each finding, or says that it is still open.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - K1
     - Port buffers at the top. The neighbouring partition's BUFx4 then
       drives only the port buffer's pin, a new stage of 35 to 41 ps at SS.
       A hold cell sized at FF for the -11.1 ps of run quad-15 (or the flat
       -27.9 ps) adds about 25 to 62 ps at SS and brings the traffic
       manager's inputs to the partition after the 520 ps it is closed to.
     - high
     - No hold cell in the port-buffer band. The port buffer's own early
       delay (about 19 ps at FF) and a partition minimum input budget of
       -15 ps close hold. The top's 120 ps share of the ``in_*`` and
       ``out_*`` budgets is restated for two stages.
     - Top slack and flat timing in both modes at SS and FF with the
       buffers in (see the run table). Still open: in run quad-29 the
       top's setup passes at SS and its one hold miss is a scan hop, not a
       packet input; flat timing misses -12.0 ps setup on the export
       outputs and -9.7 ps hold into the decoder (quad-29 with pipe-23).
   * - K2
     - Graded stubs free nothing while the grid script blocks every M6 gap
       from the edge to the end of the longest stub (about 44.6 um), which
       keeps about 80 of the 300 M6 tracks over the depth memory blocked,
       and while the floorplan check rejects every stub under 10 um (about
       130 on each edge).
     - high
     - Each gap is blocked only as far as its longer neighbouring stub
       reaches, plus one spacing. The floorplan check compares each stub
       with its own landing.
     - ``make test-floorplan``: a stub 0.5 um short of its landing and one
       1.5 um past it fail. The partition's global route congestion and
       detailed route (run pipe-22).
   * - K3
     - A wider outer margin for the port buffers. With a 28 um spine the
       die is 228 um high, and the next band period, 240 um, gives
       163,261 um2, past the die-area goal of 160,000 um2. A margin between
       the two leaves the bands at less than a third of M6.
     - medium
     - The margins stay at 8 um, and the buffers go in the outer 4 um of
       each margin, outside its band.
     - The top's floorplan check and ``make check-targets`` on the new top.
   * - K4
     - The clock fix's closing test held the port registers to 30 ps of
       their mean, while the sign-off limit is 5% of the period (44.4 ps),
       and the partition passed at 32.1 ps.
     - low
     - The test names the sign-off limit, and the tree stage reports the
       spread.
     - The sign-off clocks check at both levels, and the tree stage's
       report of the port registers' spread.

Review of the graded stubs
--------------------------

The partition's new floorplan (stubs graded to their landings, blockages
beside them, the abstract's obstruction, leaf buffers moved to their
registers, the clock rule) was reviewed before its route by a reviewer who
had no part in it, working from the requirements and the specification's
partition floorplan, with scripts on the floorplan database and the routed
top of run quad-15.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The top's M7 straps did not repeat exactly once per partition pitch:
       17 pairs at 9.419 um make 160.123 um against 160.128 um, so the
       straps over ``u_pipe1`` to ``u_pipe3`` (and ``u_pipe5`` to
       ``u_pipe7``) lay 5 to 15 nm west. Tracks at the edge of a strap's
       clearance changed from free to blocked, and on ``u_pipe1`` 8 input
       and 4 output nets (``in_data[152]``, ``out_data[353]``) got a track
       past their stub's end. The landing list and the floorplan check read
       ``u_pipe0`` only.
     - high
     - The M7 pitch divides the partition pitch in whole database units
       (18 pairs at 8.896 um). ``landings.tcl`` fails unless the straps lie
       alike over all eight copies, and ``buses.tcl`` wants the via's
       enclosure on the stub.
     - ``make buses-quad`` on the graded stubs: all 8,992 packet nets land
       on all eight copies.
   * - G2
     - The stub-zone blockages came from one sweep in y over both edges, so
       a free west track at the height of an east stub was never blocked
       (at y 0.208 um M6 was open from x 0 to 45.1 um), 284 tracks on the
       west edge and 362 on the east, and the abstract left them open to
       both routers.
     - high
     - One sweep per edge, over that edge's stubs, the straps and the
       bands.
     - A scan of every M6 track that the abstract leaves open against the
       partition's blockages: 0 left open (floorplan of run pipe-22).
   * - G3
     - pdngen cut three VSS straps short where a stub ran 0.084 um beside
       them (y 19.252, 43.252 and 72.46 um), which left pockets neither
       blocked nor obstructed and made the IR feed points stale.
     - medium
     - Stubs keep 0.1 um from the straps, the grid stage fails on a strap
       that does not span the core, and the landing list is regenerated.
     - The grid stage of run pipe-22 (every strap spans the core), and
       ``make check-landings``.
   * - G4
     - With the leaf buffers moved, the port registers' spread at SS was
       45.4 ps against the limit of 44.4 ps. The ungated registers
       (``in_ready``, ``out_valid``) sat behind a chain of delay buffers
       that balanced them to the deepest gated branch.
     - medium
     - The tree stage takes delay buffers off the latest port register's
       clock path while it is more than 35 ps late.
     - The tree stage of run pipe-22 and the sign-off clocks check.
   * - G5
     - A leaf buffer's median can fall in a macro's keep-out
       (``clkbuf_leaf_2_u_stats.stage3_clk`` at 32.389, 56.84 um, under
       ``u_stat_depth``). Detailed placement found a site within 5 um, but
       nothing guards the case.
     - low
     - None: detailed placement legalizes every moved buffer, and the
       clocks check judges the result. The weakness stays listed.
     - The sign-off clocks check of run pipe-22.
   * - G6
     - The abstract left M6 open on a stub's own track past its end, out
       to its neighbours' reach, where the partition could route
       (130 places of 0.08 to 0.11 um).
     - low
     - A shorter stub's own track is blocked past its end as far as its
       neighbours reach.
     - The same scan as G2.

Review of the top floorplan
---------------------------

The top's new floorplan (a 28 um spine, port buffers in the outer 4 um of
each margin with drawn stacks to their M7 tracks, export cones at the west
edge) was reviewed by a reviewer who had no part in it, from the
requirements and the specification's top floorplan, with scripts on the
bus-stage and tree-stage databases built on the graded partition (before the
SL port buffers). The review ran beside the flow, so run quad-24's route
had started when it reported; the route was stopped and started again with
the fix of T1.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - The rails of the port rows reached M7 in few places: pdngen ended
       each M7 strap at the last M8 strap of its own net (VDD from y 2.8 to
       222.8 um), so the stacks from M2 to M7 missed most rails, and 8,979
       of the 8,992 port buffers hung on rails fed only from the column's
       M5 straps, about 17.7 kohm of 18 nm rail from the east end.
     - high
     - The M7 straps run to the die's edges, and the grid stage fails when
       a port-row rail reaches M7 in fewer places than the straps cross
       it.
     - The grid stage of run quad-25, and the top's IR check.
   * - T2
     - The tree stage's port-register spread (112.4 ps) is not set by the
       export cones, whose 1,022 registers lie within 21.1 ps of the mean,
       but by two registers that arrive about 150 ps early:
       ``u_column1.col_req_wdata[46]`` (which reaches a top output through
       its scan chain) and the core reset synchronizer's first stage (fed
       from ``rst_n``).
     - medium
     - The tree stage gives each port register more than 30 ps before
       the mean delay buffers on its own clock pin (four at most); on
       quad-25's placement the two registers took two each and the spread
       fell to 40.8 ps (see Q4).
     - The sign-off clocks check of the top (release run).
   * - T3
     - The SL flavour goes on every partition input, the MAC's ready
       included, while the text named the traffic manager's buses only, and
       the partition's -15 ps minimum rested on the R buffer's early delay
       of about 19 ps at FF.
     - low
     - The text names every partition input. Hold of the packet inputs at
       FF is read from the top's own runs with the SL buffer.
     - The top's slack check at FF (run quad-25).

Findings of the top's sign-off on quad-25
-----------------------------------------

The first whole sign-off run of the new top (run quad-25 on pipe-22's
views, ``runs/eighth_closure_pass.rst``) and probes of its tree stage found
these causes. Each fix is in the flow; the run that covers it is the
release run, which builds both levels from an empty build folder.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - Q1
     - None of the 8,992 port buffers had a supply net: the bus stage
       marks them do-not-touch, and ``global_connect`` passes over such a
       cell (ODB-0383). The grid check failed on 17,984 pins and the IR
       check could not count their current.
     - high
     - The bus stage ties each port buffer's VDD and VSS pins when it
       makes the cell.
     - The sign-off grid and ir checks of the top.
   * - Q2
     - The last M9 strap (x 678.2 um) lay east of the last M8 strap, had
       no via and was cut off from the grid.
     - medium
     - The grid stage draws an M9 strap only over the M8 straps' extent,
       and fails when it finds no M8 strap.
     - The sign-off grid check of the top.
   * - Q3
     - 75 of the router's 111 markers and 142 'M4 may not bend' DRC
       markers lay at the export ports' M4 pins on the west edge, against
       the V4 pads of the first M5 VSS strap 0.24 um in from the edge.
     - high
     - The first M5 pair stands 2.7 um in from the west edge.
     - The top's routing, drc and lvs checks.
   * - Q4
     - The decoder's registers were clocked 170 ps after the mean through
       two unbuffered wires of about 130 um: the tree builder moves the
       driver of each net that it is given (the column roots) to the middle
       of the net's tree, 100 um from its tap, and left a 130 um branch to
       the decoder's word gate. Hold repair at FF then cost 68.8 ps of
       setup at SS on 197 decoder inputs. Two port registers elsewhere were
       79 ps early, and a leaf of 6 registers spread over 140 um.
     - high
     - The column roots are held in place while the tree is built, the
       tree gets a buffer at least every 60 um, leaves over 50 um are
       split, early port registers get delay buffers (T2), and hold is
       repaired once more on global-route parasitics.
     - The top's slack and clocks checks, and flat timing.
   * - Q5
     - The command's lvs check ran on the top within the 24 GB limit (648
       s) and listed 5 shorts, so the top's lvs row is no longer a
       ``tool:`` row.
     - medium
     - The row gives the shorts; the connectivity check still runs beside
       it.
     - The top's lvs check.

Findings of the sign-off on pipe-23 and quad-29
-----------------------------------------------

The whole sign-off runs of the partition (run pipe-23, release 1.0) and the
top (run quad-29) left the clocks check open at both levels and one hold
miss at the top. Probes of their global-route and tree stages, and trials on
release 1.0's partition views, found these causes. Each fix is in the
flow; the "covered by" column names the check and the run that settles it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - The global router gives the clock layers only to the tree's inner
       nets, so every leaf routes on M2 and M3. Stage 3's beat-clock leaf
       12, 20 registers over 46 um, ran 126 um there with 97 vias: 95.1 ps
       of slew at SS routed, 83.4 ps at TT on 9 pins against 60.
     - high
     - Clusters of at most 12 registers within 25 um, built and balanced
       by the tree builder.
     - The partition's clocks check passes in run pipe-24 (51.7 ps at TT).
       The top's leaves are not changed yet: one pin at 62.3 ps (quad-31).
   * - P2
     - With the smaller clusters, the tree builder left a register on a
       net that drives 10 to 14 leaf buffers; such a net clocks a register,
       so it routes as a leaf on M2 and M3 across the block
       (``u_stats.u_config.cfg_rsp_valid``, 72.5 ps at SS on global-route
       parasitics).
     - high
     - Such a register gets a buffer of its own beside it.
     - The partition's clocks check passes in run pipe-24 (3 registers
       moved; 61.9 ps at SS on global-route parasitics, from 72.5).
   * - P3
     - The export packer's free registers stand beside their ports at the
       west edge, 100 um from column 0's register root, behind two more
       buffers for the long wire: 54 to 72 ps after the port registers'
       mean at the tree stage, 109.9 ps at SS at sign-off (quad-29).
     - high
     - A branch whose port registers are all late is taken up one level
       of the tree, while any port register is over 30 ps late.
     - The top's clocks check (run quad-31): the export packer's registers
       no longer lead; still open at 54.6 ps, now on the decoder's gated
       registers.
   * - P4
     - A scan hop between two columns' trees, whose capture register is
       clocked 77 ps after its launch register at FF, lost 16 ps of hold
       from the global route to the sign-off and missed by 5.8 ps.
     - medium
     - A scan input whose capture clock is over 30 ps after its launch
       clock keeps the functional hold margin, and is given a buffer under
       20 ps on the last global route.
     - Still open in runs quad-30 and quad-31 (-4.3 ps on the same hop):
       the test measures the two clocks at SS (15 ps apart), while hold is
       checked at FF (75 ps apart).
   * - P5
     - Hold buffers on the packet inputs: after the global-route stage's
       second round the new route's parasitics left three packet inputs
       behind four or five hold buffers at -33.0, -8.9 and -5.0 ps of
       setup.
     - medium
     - A last setup round on the new route's parasitics.
     - The partition's slack check passes in run pipe-24 (+3.4 ps); flat
       timing still misses on these inputs (-19.2 ps, quad-31).
