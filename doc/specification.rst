Specification
=============

The block is the in-band telemetry and congestion-marking unit of one egress
quadrant of a 12.8 Tb/s switch, in ASAP7 at 1.125 GHz. A quadrant has eight
400 Gb/s egress pipelines. Each pipeline is served by one partition,
``telemetry_pipe``, which is hardened once and placed eight times. The top
level, ``telemetry_quad``, holds the eight partitions and the shared logic on
a horizontal spine. What is seen at the ports and in the registers is given
in the interface specification. This document gives the structure, the
floorplan, the clocking and the budgets, and derives the main sizes and
margins.

Levels and clocks
-----------------

.. list-table::
   :header-rows: 1

   * - item
     - name
     - value
   * - partition
     - ``telemetry_pipe``
     - instances ``u_pipe0`` to ``u_pipe7``
   * - top
     - ``telemetry_quad``
     - spine logic and the eight partitions
   * - core clock
     - ``clk``
     - 888.8 ps (1.125 GHz), both levels
   * - time-sync clock
     - ``tod_clk``
     - 4.0 ns (250 MHz), top only, asynchronous to ``clk``
   * - scan shift
     - mode ``shift``
     - 10 ns on ``clk`` and ``tod_clk``, ``scan_en`` and ``test_mode`` at 1
   * - uncertainty
     - every clock and mode
     - 27 ps setup, 8 ps hold
   * - corners
     - ASAP7 SS, TT, FF
     - setup at SS (0.63 V, 100 C), hold at SS and FF, 5% OCV on cells and
       nets, 10% on the macros (typical view only)

No clock is divided. The partition has the single clock ``clk``. It receives
time already in the core domain and a synchronous reset from a register at
the top. The kit has no scan flop with an asynchronous reset, so every
register has a synchronous reset. Only the reset synchronizers at the top see
the raw resets, which are sampled by two-stage synchronizers.

Partition pipeline
------------------

The data path is nine register stages deep. Each stage has a valid bit and a
clock gate driven by its own advance enable. Stages 0 to 6 advance when the
next stage is empty or advancing, so bubbles close up. Stages 7 and 8 advance
when the output has space. The statistics and marking pipeline beside it
never stalls. It takes a descriptor in the cycle of each first beat's
handshake, and its result waits in a 16-entry queue until the first beat
reaches the edit stage.

.. list-table::
   :header-rows: 1

   * - stage
     - data path
     - descriptor path (cycles after the handshake)
   * - 0
     - input skid buffer and input register
     - descriptor captured: queue, depth, length, ``ts``, header bytes 12
       to 23, LFSR, time
   * - 1
     - header parse, extra-beat flag
     - read address to ``u_stat_depth``, ``u_stat_bytes``, ``u_profile``,
       ECN capability
   * - 2
     - parse results registered
     - read data registered, same-queue bypass
   * - 3
     - delay
     - EWMA, watermark, countdown and byte counter written back, read
       address to ``u_stat_count``
   * - 4
     - delay
     - marking probability, ``u_stat_count`` data and its bypass
   * - 5
     - metadata assembled
     - LFSR compare, mark decision, packet and mark counters written back,
       result queued
   * - 6
     - edit: ECN CE, IPv4 checksum, lengths, telemetry header
     - result popped, report built
   * - 7
     - insertion rotate, merge with the overflow register, extra beat
     -
   * - 8
     - output register and output skid buffer
     -

A first beat leaves 9 cycles after its handshake. The extra-beat flag is
computed from the input register in the cycle after the handshake, so for a
packet of one beat input ready is low in the second cycle after it. With
every packet overflowing the sustained latency is at most 10 cycles, against
the traffic manager's limit of 11. One more register stage can be added for
timing.

The loop from the EWMA result through the same-queue bypass to the next EWMA
input closes in one cycle, so back-to-back packets of one queue each see the
update before them. ``u_stat_count`` is read two cycles after the other
statistics macros because the mark counter needs the decision, and it has a
bypass of its own.

Memories
--------

Each partition holds four 128 by 64 macros behind the wrappers
``sram_1r1w_128x64`` (``fakeregfile_128x64``) and ``sram_sp_128x64``
(``fakeram7_128x64``). Each 1R1W macro is read and written once per cycle at
peak load. The single-port profile macro is read once per packet, and
configuration, initialization and BIST use cycles without a first beat.

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - size (um)
   * - ``u_stat_depth``, ``u_stat_bytes``, ``u_stat_count``
     - ``fakeregfile_128x64``
     - 8.36 by 33.6
   * - ``u_profile``
     - ``fakeram7_128x64``
     - 16.72 by 21.6

The kit ships no usable simulation model for either macro, so the project's
models in ``tb/models`` have the LEF's pins.

Floorplan
---------

Partition
~~~~~~~~~

The partition is about 3:2. Its outline is derived from the area measured at
synthesis at a starting utilization of 48%, with the macros counted. The
north row is placed R0 with the spine side to the south, the south row MX.
Packets flow west to east. Packet-in pins are on the west edge and
packet-out pins on the east edge, each bus in byte order along the edge.
Report, configuration, time, reset, identity and scan pins are on the spine
side, and ``clk`` is at the centre of that edge.

The four macros stand in a cluster at the outer edge, west of centre, R0 or
MY, in two pairs whose pin sides face a channel of logic for the statistics
loop. The insertion rotator sits in the middle third. Configuration, BIST and
the sampler sit beside the spine-side pins.

Top
~~~

The top is a rectangle. A west column of about 40 um holds the configuration
decoder, the export packer, the time-sync logic and their pins. East of it
two rows of four partitions stand either side of a 28 um spine, with
channels of at most 12 um between partitions. The packet buses of each row
use its outer edge. Configuration, export, time, clock, reset and scan pins
are on the west edge.

Each channel between partitions carries one partition's outputs and the next
one's inputs, about 1,120 nets. A 12 um channel has about 770 vertical
tracks on M3, M5 and M7 (333, 250 and 187 at pitches of 36, 48 and 64 nm),
of which about 700 are usable. The remaining nets reach the partition from
above. The partition draws its packet pins on M6 as stubs that run in from
its edge, and the top lands on them from M7 over the partition.

Layers and the reserved M6 third
--------------------------------

Partitions route signals on M2 to M6 and the top on M2 to M7. M8 and M9
carry power only. One third of the M6 tracks is kept free everywhere for the
quadrant's cross-pipeline buses, as horizontal bands 4 um high on a 12 um
period, centred on the partition's horizontal centre line so that the
mirrored row keeps them. The partition height plus the spine height is a
multiple of 12 um, so the bands of both rows fall on one lattice, which the
spine, column and channels continue. No metal of either level lies in a band.

Power grid and bumps
--------------------

Supply enters only at bumps on a 45 um array over the whole block, VDD and
VSS in a checkerboard, each bump a 20 um landing on M9. The top has wide M9
and M8 straps under the bumps, M7 straps over everything, and the M1/M2
rails with M5 and M6 straps in the spine and column. Over the partitions the
M7 straps of each supply lie at most 10 um apart and join the partition's M6
supply pins by V6. The partition has M1 and M2 rails, M5 straps, M5 straps
over the macros to their M4 supply pins, and M6 straps outside the bands,
which are its supply pins.

At peak load every pipeline carries back-to-back 64-byte packets with
marking on each, so every macro is accessed every cycle. The requirements
estimate 3.0 mW per 1R1W and 2.0 mW per single-port macro. The kit's
typical-only views give 1.345 pJ on each edge of each clock pin, which is
about 6.2 mW per 1R1W macro (two clock pins) and 3.1 mW per single-port
macro. Sign-off takes the views' figure, so the grid is sized for 21.7 mW of
macros per partition, about 46 mW per partition and 380 mW for the block.
These figures rest on typical-only macro views and are estimates.

Static drop is linear in current. The limit of 3% at 1.25 times peak is
therefore 2.4% at the workload's peak. It is shared as 1.6% for the top
(bumps to partition pins) and 0.8% for the partition (pins to cells). The
top's sign-off is fed at the bump landings only, and the partition's at the
points where the top's M7 straps land on its M6 pins, so that no stretch of
M6 strap is left out of both levels' drop.

Clock tree
----------

``clk`` enters at the west on the spine's centre line. A placed trunk carries
it to the middle of the spine and an H-tree to the eight partition clock
pins and the spine's leaf clusters, with equal wire and buffers to every
partition pin. The partition's own tree starts at its pin and is built for
low skew at its port registers, within 5% of the period or 30 ps of the
mean. Spine registers that talk to a partition are balanced to the
partition's pin latency plus its internal latency, taken from the
partition's timing model, so that the top can close hold across the spine
at FF. Clock nets use a double-width, double-spacing rule.

Test
----

Scan covers every flop. Each partition has four chains, stitched by
placement. The top has two core chains and one ``tod_clk`` chain, 35 chains
in all at the top ports. No chain ends on a synchronizer's first stage.
Clock gates are the kit's ICG behind the ``clock_gate`` wrapper, with the
test enable on ``scan_en``.

Size and the sizing parameter
-----------------------------

The requirements estimate about 26,000 cells per partition and 14,000 at the
top, 222,000 in all. The parameter that moves the size most is
``MD_MAX_BYTES``, the longest metadata inserted in line (16 to 48 in steps of
4, planned 32). It sets the rotator's range and the width of the overflow
register. The first synthesis counts the cells, and the parameter is then set
to the value in range that comes nearest the estimate. The first synthesis
gave 34,414 cells at 32 bytes, 32,232 at 24 and 30,629 at 16, all above the
estimate, so the parameter is 16 (record "First synthesis and the metadata
limit" in the runs). At 16 the partition is 149.04 by 92 um at 48%, which
keeps the band lattice with a spine of 16 or 28 um (92 plus 16 is 108 and
92 plus 28 is 120, nine and ten periods of 12 um). The top has the 28 um
spine (see the top's outline in the physical design).
