Interface specification
=======================

The telemetry unit of one egress quadrant passes packets from the traffic
manager to the MAC on eight 400 Gb/s pipelines. Each pipeline is one
``telemetry_pipe`` partition. It keeps per-queue statistics, marks ECN
congestion, inserts in-band telemetry metadata and samples postcard reports.
The top level ``telemetry_quad`` holds the eight partitions, the
configuration decoder, report collection with the export packer, time-of-day
synchronization and the reset synchronizers.

This document gives everything that is seen at the ports and in the
registers. The reference model (``model/telemetry.py``) follows it, and the
testbench checks against it.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - signal
     - description
   * - ``clk``
     - core clock, 1.125 GHz (888.8 ps). Every port except ``tod_ns`` is
       sampled and driven on its rising edge.
   * - ``rst_n``
     - core reset, active low, asynchronous to ``clk``. Synchronized at the
       top by a two-stage synchronizer (`Core reset`_).
   * - ``tod_clk``
     - time-sync clock, 250 MHz, asynchronous to ``clk``.
   * - ``tod_rst_n``
     - time-sync reset, active low, asynchronous to ``tod_clk``. It resets
       the ``tod_clk`` domain only (`Time-sync reset`_).

A pulse of either reset that spans no rising edge of its clock may be
missed.

Core reset
~~~~~~~~~~

The raw ``rst_n`` is sampled by the synchronizer, so the reset takes effect
a few cycles after it falls. Each partition takes the synchronized reset
through its column's copy, the column's register toward its partitions and
its own reset port register. Every spine unit (report nodes, report queue,
export packer, configuration decoder and column registers) takes it in the
same cycle as the partitions, which is the sixth rising edge of ``clk``
after ``rst_n`` falls. For this the top's own copy is loaded two stages
after the synchronizer, and each column makes its spine copy from its
partitions' reset register. Every core register of the top and of the
partitions therefore takes its reset value in the same cycle, and nothing
that a partition held before a reset is taken after it. The port registers
behind ``cfg_in_ready``, ``cfg_out_valid`` and ``exp_valid``, like those
behind ``tm<n>_ready`` and ``mac<n>_valid`` in the partitions, take the
reset one cycle earlier, so that they are low from the sixth edge.

From that edge until ``rst_n`` has risen again and initialization has ended,
the ports are held as listed below. A transfer accepted before that edge is
lost in the reset. Packets in flight are dropped. A packet that was leaving
on a MAC port when the reset was asserted ends without its last beat
(``mac<n>_eop`` is never given for it). The configuration operation in
progress is abandoned without a response.

After the reset is released, each partition initializes its four memories.
Initialization takes 128 cycles and writes the reset value (zero) of every
statistics and profile word. During reset and initialization:

- ``tm<n>_ready`` and ``cfg_in_ready`` are low,
- ``mac<n>_valid``, ``cfg_out_valid`` and ``exp_valid`` are low.

``cfg_in_ready`` rises only when every partition has finished its
initialization. Counted from the first rising edge of ``clk`` at which
``rst_n`` is high, every ``tm<n>_ready`` rises 134 cycles later and
``cfg_in_ready`` 135 cycles later. The first cycle in which ``tm<n>_ready``
is high can accept a beat, and the first cycle in which ``cfg_in_ready`` is
high can accept a configuration word.

The traffic manager and the CPU port are not reset with the block. After a
core reset:

- each partition accepts and discards packet beats until the next beat with
  ``sop``. Discarded beats make no descriptor, statistics update or MAC
  output, and are counted in ``BEATS_DISCARDED``.
- the configuration decoder discards words until the next word with
  ``cfg_in_sop``.

Core time is marked not valid after a core reset until the first time sample
arrives from the ``tod_clk`` domain (see `Time of day`_). When the
``tod_clk`` domain is out of reset, that sample arrives during
initialization, so time is valid in the first cycle in which ``tm<n>_ready``
is high.

Time-sync reset
~~~~~~~~~~~~~~~

A time-sync reset alone clears the ``tod_clk`` domain. Core traffic,
statistics and configuration go on. Core time is marked not valid from the
first cycle in which the core domain sees the reset until the first sample
taken after the reset ends. Timestamps and hop latencies taken while time is
not valid are zero. A reset of either side of the time crossing leaves the
crossing ready for the next sample.

``tod_rst_n`` passes a synchronizer on ``tod_clk``, so the ``tod_clk``
domain can take a sample on the first three rising edges after it falls, and
such a sample can make time valid.

Top ports
---------

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - port
     - dir
     - description
   * - ``clk``, ``rst_n``
     - in
     - core clock and reset
   * - ``tod_clk``, ``tod_rst_n``
     - in
     - time-sync clock and reset
   * - ``tod_ns[63:0]``
     - in
     - time of day in nanoseconds, in the ``tod_clk`` domain
   * - ``tm<n>_valid``, ``tm<n>_ready``
     - in, out
     - traffic manager beat handshake of pipeline n (0 to 7)
   * - ``tm<n>_data[511:0]``
     - in
     - beat data, byte 0 in bits 7:0
   * - ``tm<n>_sop``, ``tm<n>_eop``
     - in
     - first and last beat of a packet
   * - ``tm<n>_len[13:0]``
     - in
     - packet length in bytes, 1 to 16383, valid with ``sop``
   * - ``tm<n>_queue[6:0]``
     - in
     - egress queue, valid with ``sop``
   * - ``tm<n>_qdepth[15:0]``
     - in
     - depth of that queue in 64-byte cells, valid with ``sop``
   * - ``tm<n>_port[15:0]``
     - in
     - ingress port, valid with ``sop``
   * - ``tm<n>_ts[31:0]``
     - in
     - ingress time, the low 32 bits of nanosecond time, valid with ``sop``
   * - ``mac<n>_valid``, ``mac<n>_ready``
     - out, in
     - MAC beat handshake of pipeline n
   * - ``mac<n>_data[511:0]``
     - out
     - beat data, byte 0 in bits 7:0
   * - ``mac<n>_sop``, ``mac<n>_eop``
     - out
     - first and last beat of a packet
   * - ``mac<n>_bytes[6:0]``
     - out
     - valid bytes in the beat, 1 to 64, on every beat
   * - ``cfg_in_valid``, ``cfg_in_ready``
     - in, out
     - configuration request word handshake
   * - ``cfg_in_data[63:0]``, ``cfg_in_sop``, ``cfg_in_eop``
     - in
     - request word, first and last word of a request packet
   * - ``cfg_out_valid``, ``cfg_out_ready``
     - out, in
     - configuration response word handshake
   * - ``cfg_out_data[63:0]``, ``cfg_out_sop``, ``cfg_out_eop``
     - out
     - response word, first and last word of a response packet
   * - ``exp_valid``, ``exp_ready``
     - out, in
     - export beat handshake
   * - ``exp_data[511:0]``
     - out
     - up to four reports
   * - ``exp_sop``, ``exp_eop``
     - out
     - both high on every export beat (each beat is one packet)
   * - ``exp_count[2:0]``
     - out
     - reports in the beat, 1 to 4
   * - ``scan_en``, ``test_mode``
     - in
     - both 0 in functional mode, both 1 in scan shift
   * - ``scan_in[34:0]``, ``scan_out[34:0]``
     - in, out
     - scan chains (`Test`_)

Every handshake transfers in a cycle in which valid and ready are both high.
A source keeps valid, data and sideband stable until the transfer. Ready may
change in any cycle. Bytes of ``mac<n>_data`` at and above ``mac<n>_bytes``
are zero.

Partition ports
---------------

Every partition port is registered inside the partition. The packet ports
are the top's ``tm<n>_*`` and ``mac<n>_*`` ports under other names.

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - port
     - dir
     - description
   * - ``clk``
     - in
     - core clock
   * - ``rst_n``
     - in
     - core reset, synchronous, active low, driven by a register at the top
   * - ``pipe_id[2:0]``
     - in
     - pipeline number, tied at the top
   * - ``in_valid``, ``in_ready``, ``in_data[511:0]``, ``in_sop``,
       ``in_eop``, ``in_len[13:0]``, ``in_queue[6:0]``,
       ``in_qdepth[15:0]``, ``in_port[15:0]``, ``in_ts[31:0]``
     - 
     - packet in, as ``tm<n>_*``
   * - ``out_valid``, ``out_ready``, ``out_data[511:0]``, ``out_sop``,
       ``out_eop``, ``out_bytes[6:0]``
     - 
     - packet out, as ``mac<n>_*``
   * - ``rpt_valid``, ``rpt_ready``
     - out, in
     - report handshake toward the spine
   * - ``rpt_data[127:0]``
     - out
     - report (`Reports`_)
   * - ``cfg_req_valid``
     - in
     - one-cycle request strobe, addressed to this partition
   * - ``cfg_req_op[1:0]``, ``cfg_req_space[2:0]``, ``cfg_req_addr[7:0]``,
       ``cfg_req_wdata[63:0]``
     - in
     - request fields, valid with the strobe
   * - ``cfg_rsp_valid``
     - out
     - one-cycle response strobe, exactly one for each request
   * - ``cfg_rsp_status[2:0]``, ``cfg_rsp_rdata[63:0]``
     - out
     - response fields, valid with the strobe
   * - ``time_ns[63:0]``, ``time_valid``
     - in
     - core time and its valid flag
   * - ``scan_en``, ``test_mode``
     - in
     - test controls
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - the partition's four scan chains

A partition has at most one configuration request outstanding. It answers a
register access within 4 cycles and a memory access within 28 cycles of the
strobe.

Packets
-------

A packet is 1 to 16383 bytes long and takes ``ceil(len / 64)`` beats. Byte
``64 * k + i`` of the packet is byte ``i`` of beat ``k``. The traffic
manager gives ``len``, ``queue``, ``qdepth``, ``port`` and ``ts`` with the
first beat and marks the last beat with ``eop``, consistently with ``len``.
Bytes of the last beat at and above ``len`` are ignored.
The partition passes every packet in order, one beat per cycle when the MAC
is ready. Its output has the same bytes, except for the edits below.

Parsing
~~~~~~~

The first beat is parsed as Ethernet with at most one VLAN tag (ethertype
0x8100), then IPv4 (ethertype 0x0800, version 4). All multi-byte fields are
big-endian. With ``L`` the Ethernet header length (14, or 18 with a tag):

.. list-table::
   :header-rows: 1

   * - bytes
     - field
   * - L
     - IPv4 version (7:4) and IHL (3:0)
   * - L + 1
     - DSCP (7:2) and ECN (1:0)
   * - L + 2, L + 3
     - IPv4 total length
   * - L + 6, L + 7
     - flags (MF is bit 5 of byte L + 6) and fragment offset (12:0)
   * - L + 9
     - protocol (17 for UDP)
   * - L + 10, L + 11
     - IPv4 header checksum
   * - L + 22, L + 23
     - UDP destination port (with IHL 5)
   * - L + 24, L + 25
     - UDP length
   * - L + 26, L + 27
     - UDP checksum
   * - L + 28 to L + 31
     - telemetry shim: type (1), reserved, length in 4-byte words, reserved
   * - L + 32 to L + 39
     - metadata header: version and flags, reserved, reserved, remaining
       hop count, instruction bitmap (2 bytes), reserved (2 bytes)

The metadata header's first byte holds the version in bits 7:4 (2) and the
exceeded flag in bit 2.

A packet is IPv4 only when it holds the whole 20-byte IPv4 header, so
``len`` is at least ``L + 20``. A packet is ECN-capable when it is IPv4 and
its ECN field is ECT(0) (10) or ECT(1) (01). A packet is a telemetry packet
when all of these hold:

- ``CONTROL.insert_enable`` is 1,
- it is IPv4 with IHL 5, protocol 17, MF 0 and fragment offset 0,
- the UDP destination port equals ``PORTS.telemetry_port``,
- the shim type is 1 and the metadata version is 2,
- ``len`` is at least ``L + 40``, so the headers end within the first beat.

Fragments are never telemetry packets, because inserting into one would
break reassembly. They can still be marked.

Metadata
~~~~~~~~

The instruction bitmap selects the fields that this hop inserts, highest bit
first. The fields are written in that order, each big-endian.

.. list-table::
   :header-rows: 1

   * - bit
     - bytes
     - field
   * - 15
     - 4
     - switch ID (``SWITCH_ID``)
   * - 14
     - 4
     - ingress port (``in_port``) in the upper half, egress port
       (``PORTS.egress_port``) in the lower half
   * - 13
     - 4
     - hop latency in nanoseconds, egress time minus ingress time, low 32
       bits
   * - 12
     - 4
     - queue number in the first byte, queue depth (``in_qdepth``) in the
       other three
   * - 11
     - 8
     - ingress time in nanoseconds
   * - 10
     - 8
     - egress time in nanoseconds
   * - 9
     - 4
     - pipeline number in the first byte, packet length (``in_len``) in the
       other three (only where ``MD_MAX_BYTES`` is 48)
   * - 8
     - 4
     - ``in_ts`` as received (only where ``MD_MAX_BYTES`` is 48)
   * - 7
     - 8
     - ingress time in nanoseconds a second time, for sinks that expect it
       at the end of the stack (only where ``MD_MAX_BYTES`` is 48)
   * - 6 to 0
     -
     - reserved, ignored

This build has ``MD_MAX_BYTES`` = 16, so it carries the fields of bits 15
to 10, and a request for more than 16 bytes is too long (the sizing is
recorded in the specification's runs). ``N`` is the sum of the lengths of
the selected fields. The ingress time is
the 64-bit core time ``T0`` in the cycle of the first beat's handshake, less the sign-extended 32-bit difference ``T0[31:0] - in_ts``.
The egress time is the core time in the cycle in which the packet's first
beat is in stage 5 (metadata assembly), which is 5 cycles after the
handshake when the pipeline does not stall and later when stage 5 is held. Both are zero, and so is the hop
latency, when time is not valid in the cycle in which they are taken.

For a telemetry packet:

- if the remaining hop count is 0, or a selected field is not carried by
  this build, or ``N`` exceeds ``MD_MAX_BYTES``, nothing is inserted, the
  exceeded flag is set and the UDP checksum is set to zero. The hop-count
  case counts in ``TELEMETRY_HOP_LIMIT`` and the others in
  ``TELEMETRY_TOO_LONG``.
- otherwise ``N`` bytes are inserted at byte ``L + 40``, the remaining hop
  count is decremented, the IPv4 total length and the UDP length grow by
  ``N``, the shim length grows by ``N / 4``, the UDP checksum is set to
  zero (IPv4 permits this), and the packet counts in
  ``TELEMETRY_INSERTED``. A bitmap that selects no field inserts nothing
  (``N`` is 0) and is otherwise treated the same way.

Bytes below the insertion offset keep their place. The bytes from the
insertion offset onwards move ``N`` bytes later in the packet, and the
metadata continues into the second beat where it crosses the end of the
first. The output packet has ``len + N`` bytes. When that takes one beat
more than the input packet, the partition sends one extra beat, and its
``in_ready`` is low for exactly one cycle for that packet. For a packet of
one beat this is the second cycle after its handshake, which can fall inside
the next packet, and for a longer packet the cycle after its last beat's
handshake. While the MAC holds the pipeline, the stall can fall on a cycle
in which ``in_ready`` is low anyway. This is the only input stall caused by
insertion. A packet with a hop count of 0 that also asks for too much counts
once, in ``TELEMETRY_HOP_LIMIT``.

Packets that are neither telemetry packets nor marked pass unchanged and
count in ``PACKETS_OTHER``.

Marking
~~~~~~~

The marking decision is taken from the queue's profile and the average
depth after this packet's update (`Statistics`_), with ``A`` the integer part
of the new average:

- no mark if ``mark_enable`` is 0, or if ``A < min_threshold`` while
  ``min_threshold`` is below ``max_threshold``,
- a mark if ``A >= max_threshold``,
- otherwise a mark if ``R < P``, where
  ``P = min(65535, (A - min_threshold) * slope)`` and ``R`` is bits 31:16 of
  the marking LFSR in the cycle of the first beat's handshake.

Only the threshold comparisons decide when ``min_threshold`` is not below
``max_threshold``: ``A >= max_threshold`` marks, anything else does not.

A decided mark on an ECN-capable packet sets its ECN field to CE (11), and
the IPv4 header checksum is updated incrementally (RFC 1624) once for this
edit and the total-length edit together. The packet then counts as a mark in
the queue's mark counter. A decided mark on a packet that is not
ECN-capable changes nothing and is not counted.

The marking LFSR is 32 bits wide, Galois form, with the polynomial
x^32 + x^22 + x^2 + x + 1 (feedback mask 0x80200003). It steps in every cycle
outside reset, initialization and BIST included: it shifts right by one,
and if the bit shifted out was 1, it is exclusive-ored with the mask.
It resets to 0x00000001. Writing ``LFSR_SEED`` loads the written value two
cycles after the partition's request strobe, and a written value of zero loads
0x00000001 instead, so the LFSR is never zero.

In the first cycle in which ``tm<n>_ready`` is high after a core reset, the
LFSR holds the value reached from 0x00000001 in 129 steps. Until a seed is
written, ``R`` of every packet therefore follows from the cycle of its
handshake.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

Latency is counted from the cycle of a first beat's handshake on ``in_*`` to
the cycle in which it is first valid on ``out_*``. With the MAC always ready
it is 9 cycles when the pipeline is empty and at most 10 otherwise. The
traffic manager assumes at most 11.
A pipeline accepts one beat per cycle and sends one beat per cycle, so its
throughput is 512 bits times 1.125 GHz (576 Gb/s), less the one-cycle stalls
for extra beats, configuration slots (`Configuration slots`_) and
initialization.

Statistics
----------

Each partition keeps one word per queue in each of four memories. The
statistics pipeline takes a descriptor of each packet in the cycle of its
first beat's handshake, whether or not the data path behind it is stalled,
and never stalls itself. Every first beat the words of its queue, read-modify-write. The
words of queue ``q`` are at address ``q`` of the memory spaces.

.. list-table::
   :header-rows: 1

   * - space
     - memory
     - bits
     - field
   * - 1
     - ``u_stat_depth``
     - 23:0
     - average depth, unsigned, 16 integer and 8 fraction bits
   * -
     -
     - 39:24
     - depth watermark
   * -
     -
     - 54:40
     - sample countdown
   * - 2
     - ``u_stat_bytes``
     - 63:0
     - byte counter
   * - 3
     - ``u_stat_count``
     - 31:0
     - packet counter
   * -
     -
     - 63:32
     - mark counter
   * - 4
     - ``u_profile``
     - 15:0
     - ``min_threshold`` (cells)
   * -
     -
     - 31:16
     - ``max_threshold`` (cells)
   * -
     -
     - 43:32
     - ``slope``
   * -
     -
     - 47:44
     - ``weight``, the EWMA shift
   * -
     -
     - 62:48
     - ``sample_period``, 0 for no sampling
   * -
     -
     - 63
     - ``mark_enable``

Unlisted bits read as zero and are written as zero. For each packet of queue
``q`` with depth ``D`` and length ``len``:

- average: ``avg + ((D * 256 - avg) >> weight)``, where the difference is
  signed and the shift is arithmetic (floor),
- watermark: ``max(watermark, D)``,
- sample countdown: unchanged if ``sample_period`` is 0; otherwise, if it is
  0, a report is made and it is set to ``sample_period - 1``, else it is
  decremented,
- byte counter: ``+ len``; packet counter: ``+ 1``; mark counter: ``+ 1``
  for a counted mark.

Counters wrap. Updates of one queue take effect in the order in which the
packets were accepted, so back-to-back packets of one queue each see the
update of the one before.

Reports
-------

A report is 128 bits, made when a packet's sample countdown is 0.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 127:125
     - pipeline number
   * - 124:118
     - queue
   * - 117:102
     - queue depth (``in_qdepth``)
   * - 101:86
     - integer part of the new average depth
   * - 85:54
     - hop latency: report time minus ingress time, low 32 bits
   * - 53:22
     - report time, low 32 bits
   * - 21:8
     - packet length (``in_len``)
   * - 7
     - counted mark
   * - 6:0
     - zero

The report time is the core time 5 cycles after the first beat's handshake
(zero, with a zero hop latency, when time is not valid then).
Each partition holds two reports. A report that finds both places taken at
the start of its cycle is dropped and counted in ``REPORTS_DROPPED``, even
if a report leaves in that cycle. A hop latency taken when time was valid at
the report but not at ingress is the report time itself, because the ingress
time is zero. Sent reports count in
``REPORTS_SENT``.

The spine has one merge node in each column of partitions. Column ``c`` (0
at the west) holds pipelines ``c`` (north row) and ``c + 4`` (south row).
Each node passes one report per cycle west and serves its three inputs in a
repeating frame of north once, south once and the upstream node
``2 * (3 - c)`` times, skipping inputs with nothing to send. Under overload
every pipeline gets an eighth of the spine. The westmost node feeds an
8-entry report queue, and a full queue stops the spine.

Export
~~~~~~

The export packer takes reports from the queue in order and puts them into
lanes of a beat, the first in bits 127:0, the next in 255:128, and so on.
It sends the beat when it holds four reports, or when the oldest report in
it has waited ``EXPORT_FLUSH`` cycles (a value of 0 sends every report
alone). Unused lanes are zero. While ``exp_ready`` is low the beat waits and
the queue fills.

Time of day
-----------

``tod_ns`` is sampled in the ``tod_clk`` domain and moved into the core
domain by a toggle handshake through two-stage synchronizers. The core time
advances by one cycle time (8/9 ns, kept with 16 fraction bits) in every
cycle, stops 16 ns ahead of the last sample, and takes a sample's value
when the sample is ahead of it. It stays valid, and never goes backwards,
until a reset of either domain. After such a reset, time restarts from the
first sample, even when that is behind the time before the reset. Each
partition receives the core time through the same number of register
stages.

Configuration
-------------

Requests arrive as packets of 64-bit words on ``cfg_in_*``. Each request
packet holds one operation and is answered by one response packet of two
words on ``cfg_out_*``. The decoder has one operation outstanding, and keeps
``cfg_in_ready`` low from the last word of a request until the last word of
its response has been sent.

Request word 0:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63:60
     - operation: 1 read, 2 write, 3 read-clear
   * - 59:56
     - target: 0 to 7 for a partition, 8 for the top
   * - 55:52
     - space
   * - 51:48
     - zero
   * - 47:32
     - tag, returned in the response
   * - 31:16
     - zero
   * - 15:0
     - address

A write has a second word with the data. A read or read-clear has one word.

Response word 0 has the request's word 0 with the status in bits 51:48.
Word 1 holds the read data, or zero for a write or an error.

.. list-table::
   :header-rows: 1

   * - status
     - meaning
   * - 0
     - done
   * - 1
     - malformed: unknown operation, wrong word count, or a packet cut by a
       new start of packet
   * - 2
     - unknown target
   * - 3
     - unknown space or address
   * - 4
     - busy: a memory access during initialization or BIST
   * - 5
     - timeout: no answer within ``CFG_TIMEOUT`` cycles

When several statuses apply, the lowest is given.

A word that arrives outside a packet (no ``cfg_in_sop`` after the end of the
last packet) is discarded. A word with ``cfg_in_sop`` in the middle of a
packet ends that packet, which is answered as malformed, and then starts a
new one. Bits that must be zero are not checked. The decoder sends requests
to partitions east along the spine through one register per column, and the
responses come back the same way. A response that arrives after its timeout
is discarded.

The top answers status 3 itself for a partition request whose space is 8 or
more or whose address is 0x100 or more, since the partition ports carry
neither. A partition's answer counts when it arrives within ``CFG_TIMEOUT``
cycles after the request leaves the decoder. For a register access to a
partition in column ``c`` this round trip is ``4 + 2c`` cycles, and the
first response word is offered on ``cfg_out_*`` ``9 + 2c`` cycles after the
request's last word was accepted. A request whose first word cuts another
packet is answered after that packet's answer. A ``CFG_TIMEOUT`` below
``4 + 2c`` times such an access out. A request that times out still takes
effect in the partition, so a read-clear that times out loses the value it
cleared. After a timeout, the next partition request waits until the late
answer has been discarded, or for 64 cycles.

Read-clear returns the value and clears it. On ``u_stat_depth`` it clears
the watermark only, on ``u_stat_bytes`` the byte counter and on
``u_stat_count`` both counters. Operation 0 is malformed (status 1). On a
register that is not a counter and on the profile it acts as a read. A write
to a read-only or read-clear register changes nothing and is answered with
status 0.

Top registers (target 8, space 0)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - description
   * - 0x00
     - ``INFO``
     - RO
     - 0x0801
     - version (7:0), number of partitions (11:8)
   * - 0x01
     - ``EXPORT_FLUSH``
     - RW
     - 64
     - flush time of a partial export beat in cycles (15:0)
   * - 0x02
     - ``CFG_TIMEOUT``
     - RW
     - 256
     - cycles to wait for a partition's answer (15:0), at least 1
   * - 0x03
     - ``TIME_NOW``
     - RO
     - 0
     - core time in ns, or zero while time is not valid
   * - 0x04
     - ``TIME_STATUS``
     - RO
     - 0
     - time valid (0)
   * - 0x05
     - ``CFG_ERRORS``
     - RC
     - 0
     - requests answered with a status other than 0 or 5
   * - 0x06
     - ``EXPORT_BEATS``
     - RC
     - 0
     - export beats sent

A write of 0 to ``CFG_TIMEOUT`` stores 1.

Partition registers (space 0)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - description
   * - 0x00
     - ``INFO``
     - RO
     -
     - pipeline number (2:0), ``MD_MAX_BYTES`` (15:8)
   * - 0x01
     - ``CONTROL``
     - RW
     - 0
     - ``insert_enable`` (0)
   * - 0x02
     - ``SWITCH_ID``
     - RW
     - 0
     - switch ID (31:0)
   * - 0x03
     - ``PORTS``
     - RW
     - 0
     - ``egress_port`` (15:0), ``telemetry_port`` (31:16)
   * - 0x04
     - ``LFSR_SEED``
     - RW
     - 1
     - marking LFSR seed (31:0), read back as loaded
   * - 0x05
     - ``BIST``
     - RW
     - 0
     - write 1 to bit 0 to start. Read: running (0), done (1), pass bits of
       ``u_stat_depth`` (4), ``u_stat_bytes`` (5), ``u_stat_count`` (6),
       ``u_profile`` (7)
   * - 0x06
     - ``STATUS``
     - RO
     -
     - initialization running (0), BIST running (1), time valid (2)
   * - 0x08
     - ``TELEMETRY_INSERTED``
     - RC
     - 0
     - counters, 32 bits, wrapping
   * - 0x09
     - ``TELEMETRY_TOO_LONG``
     - RC
     - 0
     -
   * - 0x0A
     - ``TELEMETRY_HOP_LIMIT``
     - RC
     - 0
     -
   * - 0x0B
     - ``PACKETS_OTHER``
     - RC
     - 0
     -
   * - 0x0C
     - ``REPORTS_SENT``
     - RC
     - 0
     -
   * - 0x0D
     - ``REPORTS_DROPPED``
     - RC
     - 0
     -
   * - 0x0E
     - ``BEATS_DISCARDED``
     - RC
     - 0
     -

A packet counts in ``TELEMETRY_*`` or ``PACKETS_OTHER`` when its first beat
passes the edit stage. A write to ``CONTROL``, ``SWITCH_ID`` or ``PORTS``
applies to every packet whose first beat is accepted after the response.
For packets already inside the partition the old or the new value may
apply. Spaces 1 to 4 are the memories of `Statistics`_, at addresses 0
to 127. Any other space or address is unknown (status 3).

Configuration slots
~~~~~~~~~~~~~~~~~~~

A memory access takes a slot in the statistics pipeline in a cycle in which
no first beat is accepted. A memory access to a partition in column ``c``
reaches its statistics pipeline ``6 + c`` cycles after the request's last
word is accepted. If a first beat is accepted in each of its first 16
cycles there, ``in_ready`` is low in its 18th cycle, even when the 17th had
no first beat and gave the access its slot. When the partition accepts a
first beat in every cycle, the forced slot is therefore the cycle ``23 + c``
cycles after the request's last word was accepted on ``cfg_in_*``.

Every access, from a packet or from configuration, takes effect in the order
of its slot:

- a configuration write and a packet of the same queue: the packet accepted
  before the write's slot sees the old word (profile or statistics), and
  every later packet sees the written word.
- a configuration read and updates in flight: the read returns the word
  after every update of a packet accepted before the read's slot.
- a read-clear of the watermark and an update: the watermark returned
  includes every packet accepted before the slot, the cleared value is then
  updated by later packets only.
- two configuration accesses never meet, because only one is outstanding.

A memory access during initialization or BIST is answered with status 4 and
changes nothing. Register accesses are served during initialization and
BIST.

Memory test
-----------

A write of 1 to bit 0 of ``BIST`` starts a March C- test of the partition's
four memories at once. A start sets ``running`` and every pass bit and
clears ``done``. The partition holds ``in_ready`` low, waits until the last
accepted packet has written its statistics back, and then runs these
elements over all 128 addresses, with all-zero and all-one words:
up (w0), up (r0, w1), up (r1, w0), down (r0, w1), down (r1, w0), up (r0).
Any mismatch clears the memory's pass bit. The test ends with the same
initialization as a reset, with ``in_ready`` low and ``running`` still set,
and then clears ``running`` and sets ``done``. A start while the test runs
is ignored. Packets already accepted leave normally during the test.

The elements make ten accesses per address. ``u_profile`` is single-port,
so each access takes its own cycle in every memory, and the elements take
1,280 cycles. At the top's ports, ``tm<n>_ready`` of a partition in column
``c`` falls ``8 + c`` cycles after the start request's last word is
accepted. In a partition with no packet in flight it then stays low for
1,410 cycles: two cycles of the drain check, the 1,280 of the elements and
the 128 of the initialization. Packets in flight lengthen the drain.

The ``STATUS`` initialization bit is also set during the initialization
that ends a BIST, and a start during initialization is ignored. While
``test_mode`` is 1 the memories are not enabled.

Test
----

Every flip-flop is on a scan chain. A partition has four chains, on
``scan_in[3:0]`` and ``scan_out[3:0]``. At the top, chains ``4 * n`` to
``4 * n + 3`` are those of pipeline ``n``, chains 32 and 33 hold the top's
core-clock flip-flops, and chain 34 its ``tod_clk`` flip-flops. Shift runs at
100 MHz on ``clk`` and ``tod_clk`` with ``scan_en`` and ``test_mode`` at 1.
The chains are stitched after placement, so the RTL ties ``scan_out`` low.
