Verification plan
=================

The telemetry unit is verified at the top level by one self-checking
testbench, ``telemetry_quad_tb``. It holds ``telemetry_quad`` once as ``dut``,
so the eight partitions are tested where they stand. Every expected value
comes from a transaction-level reference model written from the Interface
specification, or from a bound derived from it where timing decides.

Reference model
---------------

``model/telemetry.py`` models a partition (``Pipe``) and the top (``Quad``).
A packet in gives the packet out, the statistics update and the report, and a
request word gives the responses it causes. The model covers parsing,
telemetry classification with the fragment rule, metadata insertion, the
exceeded cases, ECN marking with the RFC 1624 checksum update, the extra beat,
the per-queue statistics, the marking decision for a given LFSR value,
reports, export packing, the configuration decoder with its statuses, the
LFSR and the ingress-time reconstruction across a 32-bit wrap. It uses only
the Python standard library. Run alone, it checks a few worked cases: an IPv4
header checksum, the example of RFC 1624, EWMA steps, the first LFSR states
and the ingress time on both sides of a wrap.

Time is not modelled cycle by cycle. The model leaves time fields zero and
returns their offsets, and the testbench checks them against bounds.

Cases
-----

``model/gen_cases.py`` runs the model through the scenarios of the twelve
runs and writes one folder per run under ``tests/cases``. The files are read
by ``$readmemh``. Each begins with a comment line naming the generator and a
line with the record count.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``script.hex``
     - the run's steps: traffic phases, configuration groups, resets, ready
       patterns and end checks
   * - ``packets.hex``
     - input packets of each pipeline, with repeat counts, and the expected
       output of each packet in one or two variants, with ``P`` where the
       mark is checked exactly and ``R`` where the packet waits for it
   * - ``beats.hex``
     - the 512-bit beats that packet records point to
   * - ``reports.hex``
     - expected reports, by pipeline and packet
   * - ``config.hex``
     - request words and expected responses
   * - ``tables.hex``
     - expected read data that depend on where a configuration slot fell

The record layouts are the packed structures of ``tb/telemetry_tb_pkg.sv``,
and the generator reads them from that file. The cases are committed and are
written again with ``python3 model/gen_cases.py`` after a change of the model
or of a scenario. They assume the build's ``MD_MAX_BYTES`` (16), which the
generator states. Every run reads a partition's ``INFO`` register first, so a
build with another value fails at once.

Testbench
---------

The bench drives every input on the falling edge of ``clk`` and samples every
output on the rising edge. ``clk`` takes its period from ``+period_ns``, and
``tod_clk`` runs at 4.0 ns. ``tod_ns`` advances by 4 on each rising edge of
``tod_clk``, from a base that each run sets. A run can change this step for a
stretch, so that the time of day runs slower than the core clock.

The traffic manager driver of each pipeline plays its records in order, with
the idle cycles they give before a packet or between beats, and holds valid,
data and sideband until the transfer. It sets ``tm<n>_ts`` to the low 32 bits
of ``tod_ns`` when the packet is first offered, less the record's signed
offset (100 ns unless a run gives another). The full 64-bit value is the
packet's expected ingress time.

Each accepted first beat is queued with its cycle. The MAC monitor of the
pipeline compares every output beat with the expected output of the oldest
queued packet, so packets must leave in order, and it checks that a beat
waiting for ``mac<n>_ready`` does not change. The export and response monitors
do the same for their ports. The configuration agent sends one request at a
time and compares each response with the model's.

.. list-table::
   :header-rows: 1

   * - output
     - compared with
   * - MAC beats
     - the model's packet, every byte of ``mac<n>_data`` with ``sop``, ``eop``
       and ``bytes``, except the time fields
   * - time fields in metadata
     - the expected ingress time exactly, and the bounds below for egress
       time and hop latency
   * - configuration responses
     - the model's two words, status included
   * - export beats
     - ``exp_sop`` and ``exp_eop`` high, ``exp_count`` from 1 to 4, unused
       lanes zero
   * - reports
     - the model's report of the same packet, in order per pipeline, except
       the time fields
   * - statistics and counters
     - the model's words, read back through the configuration port at the
       end of a run
   * - first-beat latency
     - for every packet that met no MAC backpressure between its handshake
       and its first output cycle, the specification's 9 cycles into an empty
       pipeline and at most 10 cycles otherwise (the traffic manager's limit
       of 11 keeps its own message)
   * - input stalls
     - in the ``workload``, ``insert`` and ``exceptions`` runs, the cycles in
       which ``tm<n>_ready`` is low equal the packets that need an extra beat

Timing-dependent expectations
-----------------------------

A time value taken in cycle ``c`` must lie between ``tod(c) - 48`` ns and
``tod(c) + 20`` ns, where ``tod(c)`` is the ``tod_ns`` that the bench drove in
that cycle. The upper margin is the specification's 16 ns plus one
``tod_clk`` period of sampling. The lower margin covers the synchronizer, the
sample interval and the register stages to the partitions. The egress time is
taken between the handshake and the first output cycle, and the report time 5
cycles after the handshake. The hop latency must equal the egress time less
the ingress time when both are in the packet, and the report's hop latency
its report time less the ingress time. For 100 cycles after a jump of
``tod_ns`` the lower bound is taken from before the jump, and for 16 cycles
after a step back the upper bound is. Where time may have become valid
between ingress and the report (around a release of ``tod_rst_n``), a
report's hop latency may also equal its report time.

Time must never decrease. The egress times of a pipeline, the report times of
a pipeline in the order of its reports, and successive reads of ``TIME_NOW``
are each compared with the one before. The comparison starts again after a
core reset and after the release of ``tod_rst_n``, because time restarts from
a new sample then. Values taken in the 16 cycles after a release are not
ordered against those before it.

A time value may be zero when its cycles fall between the assertion of
``rst_n`` and the first cycle in which ``tm<n>_ready`` is high again, or
between the assertion of ``tod_rst_n`` and 200 cycles after its release. It
must be zero when they fall between 24 cycles after the assertion of
``tod_rst_n`` and its release, whatever the core reset does meanwhile.

A memory access under continuous one-beat traffic is served in the cycle that
it forces. The bench takes as the slot the first cycle after the request's
last word in which that pipeline accepts no first beat, and that cycle must
be the one that the specification gives for the partition's column. For each
such request the generator has modelled every slot position in a stated
range. Each packet carries its output for a slot before and after it, and
``tables.hex`` holds the read data for each position. The bench picks the
position that occurred, and a slot outside the range fails. A BIST start is
handled the same way, without the cycle check.

Marks between the thresholds rest on the LFSR. From a core reset until a
seed is written, the bench knows its state in every cycle, because the
specification gives the state in the cycle in which ``tm<n>_ready`` rises.
Such packets carry both outputs and their ``P``, and the bench expects the
marked output exactly when ``R < P`` for the ``R`` of the handshake cycle.
Because a comparison is hardest where ``R`` and ``P`` agree in their upper
bits, some packets are aimed. Their queue's profile makes ``P`` equal to the
depth, and the driver sets ``tm<n>_qdepth`` to the ``R`` of the coming cycle
plus a small offset (0, 1, 2 or 256 either way).

A packet can also wait for a chosen ``R``. From 0x00000001, ``R`` is 0xFBFF
for the first time after 5,680 steps, which is 5,551 cycles after
``tm<n>_ready`` rises. After each core reset of the ``marking`` run, the last
packet of every pipeline is held back until that cycle. Its ``P`` is
saturated (65535 with the average below the maximum threshold) on pipeline 0
and on one to three others, and on the rest lies within one of 0xFBFF or
differs from it in one bit. The bench fails such a packet if its handshake
falls in any other cycle.

After a seed is written the load cycle is not seen at the ports. Those
packets carry both outputs, the bench accepts either, counts the marks, and
compares the rate with ``P / 65536``. The tolerance is ``4 sigma + 0.01``
over all pipelines and ``6 sigma + 0.02`` for one pipeline, with ``sigma``
the binomial standard deviation for the number of packets. In both cases the
mark counters read back must equal the marks seen.

Under overload the delivered reports of a pipeline must be a subsequence of
the model's. ``REPORTS_SENT`` must equal the number delivered and
``REPORTS_DROPPED`` the rest, and each pipeline's delivered count must lie
within 20% of an eighth of the total, plus four. ``BEATS_DISCARDED`` must
equal the beats other than first beats that the bench gave after the reset
ended and before the next first beat. A partial export beat must leave at
least ``EXPORT_FLUSH + 1`` cycles after the handshake of its oldest report's
packet, and in the sparse phase of the export run at most
``EXPORT_FLUSH + 60``. With ``EXPORT_FLUSH`` at 0 every beat carries one
report.

A partition holds a waiting report in its output place and a second one
behind it. In the ``export`` run ``exp_ready`` is held low and pipelines 4 to
7 fill the spine with reports, after which pipelines 0 to 3 each send three
sampled long packets. The first report stays in the output place, the second
waits behind it and the third is dropped. Over three such bursts the report
in the second place has every bit of its length (0x3FFF, 0x2AAA or 0x1555),
queue, depth, average and mark at 0 and at 1, with hop latencies near
0x7FF00000, 0x2AAAAAAA and 0xAAAAAAAB. The packets of a burst differ slightly
in length, because under drops a report is matched by its fields other than
time.

Core reset
~~~~~~~~~~

From the sixth rising edge after ``rst_n`` falls until 128 cycles after it
rises, ``tm<n>_ready`` and ``cfg_in_ready`` must be low, and so must
``mac<n>_valid``, ``cfg_out_valid`` and ``exp_valid``. Five edges, counted
from the fall of ``rst_n``, are allowed for the reset to pass the
synchronizer, the top's registers and the partitions' registered ports. Beats that leave in those edges are still checked. The
expectations of packets and reports in flight are then dropped. Every
``tm<n>_ready`` and ``cfg_in_ready`` must then rise in exactly the cycle that
the specification gives, counted from the first rising edge at which the bench
sees ``rst_n`` high.

When the reset is asserted, each driver withdraws a first beat not yet
accepted and finishes a packet already started, whose remaining beats the
partition must discard. Drivers and the configuration agent keep their next
transfer offered through reset and initialization, so it is accepted in the
first cycle in which ready is high. Nothing is judged before the first reset
of a run has acted.

Runs
----

Each run is named by its ``+test`` plusarg. All twelve together take about
5 seconds of wall time on RTL.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - run
     - what it covers
     - finding or section
   * - ``workload``
     - every pipeline at back-to-back 64-byte ECN-capable packets on two
       queues, all marked, 1-in-64 sampling, MAC always ready. It prints
       ``FIGURE throughput_gbps`` over a 1,600-cycle window (bytes accepted
       per pipeline per cycle, times 8 and 1.125), and ``window_start_ns``
       and ``window_end_ns`` for the power workload.
     - Latency and throughput
   * - ``reset_core``
     - core resets in mid-traffic at the first, a middle and the last beat of
       a multi-beat packet, one with the MAC ports held low through reset and
       initialization, a configuration packet cut by the reset, accesses in
       the first ready cycle, ``BEATS_DISCARDED``. One reset cuts a packet on
       every pipeline in a different state: many beats left with and without
       gaps, two beats, only the last beat, none, and just after the first
       beat, followed by one-beat and multi-beat packets. Eight short resets
       each offer a memory read of another partition in the first cycle
       that ``cfg_in_ready`` is high, then read ``TIME_STATUS``. Last,
       ``rst_n`` is low across exactly one rising edge and then across two,
       while every pipeline runs at full rate with every packet sampled and
       ``exp_ready`` is high. ``exp_valid`` must stay low from the sixth edge
       to the end of initialization, no report made before the reset may
       leave, and the ready rises keep their 134 and 135 cycles
     - R4, R5, Core reset
   * - ``reset_tod``
     - ``tod_clk`` still and ``tod_rst_n`` low from power-up while traffic
       runs, then the clock started with the reset still held, during which
       every time must be zero or a value that ``tod_ns`` held. Then
       a time-sync reset in mid-traffic with time fields and reports,
       ``TIME_STATUS``, ``TIME_NOW`` and partition ``STATUS`` during and
       after it, a jump of ``tod_ns`` sampled after the release. Then a core
       reset alone, a core reset inside a time-sync reset, and a time-sync
       release inside a long core reset, each with the time registers read
       from the first ready cycle and traffic with time fields and reports
       after it. Last, ``tod_ns`` advances by 2 per ``tod_clk`` period while
       every pipeline sends one-beat packets with egress times and
       ``TIME_NOW`` is read back to back. Core time reaches its 16 ns lead,
       and each new sample arrives behind it but ahead of the one before.
       Traffic goes on after the step returns to 4. Last, 24 pulses of
       ``tod_rst_n`` low across exactly one rising edge of ``tod_clk``,
       spaced unevenly so that they meet ``clk`` at many phases, with
       ``tod_ns`` stepping back 50 ms at each release. Egress times, report
       times and ``TIME_NOW`` must come from samples taken after the release
     - Time-sync reset, Time of day
   * - ``queues``
     - one queue in consecutive cycles with every packet marked, ECT(0),
       ECT(1), Not-ECT and CE, counters preset near their wrap, random
       backpressure on every MAC port and gaps on the input
     - R1, Statistics
   * - ``insert``
     - every metadata length from 0 to 32 in steps of 4 with and without an
       extra beat (those above ``MD_MAX_BYTES`` as too long), VLAN on odd pipelines, runs of back-to-back one-beat
       packets that all overflow, the ingress time across a 32-bit wrap, and
       ``tm<n>_ts`` behind and ahead of core time by offsets of every
       magnitude up to ``2^31 - 2^20`` ns. Then every set of the fields of
       bitmap bits 15 to 10 that fits 16 bytes (39 sets), so each field
       follows each other one, and ingress times on both sides of the wraps
       into upper halves 0x55555556 and 0xAAAAAAAB, so that the upper half
       taken on a borrow or a carry has every bit at 0 and at 1. Last, every
       IPv4 total length from ``0x10000 - N`` to 0xFFFF and the one below,
       for N of 4, 8, 12 and 16, marked and not, with and without a tag, so
       that the total length wraps and the checksum update must follow it
     - R2, R3, Metadata
   * - ``exceptions``
     - remaining hop count 0, fields this build lacks, reserved bitmap bits,
       an empty bitmap, first, middle and last fragments (marked, no
       metadata), IHL 6, TCP, other ports, shim and version mismatches,
       short packets, IPv6 and ARP, CE, a header checksum of 0x0000, insertion
       disabled, junk past the last valid byte. Then packets of 1 to
       ``L + 20`` bytes, with and without a tag, whose beat reads on past
       ``len`` as ethertype 0x0800, 0x45 and ECT(0), on a queue that always
       marks and samples every packet. Only the last length holds a whole
       IPv4 header, and the others must pass unchanged with report bit 7
       clear, no mark counted and a count in ``PACKETS_OTHER``
     - Parsing, Metadata, Marking
   * - ``collisions``
     - a profile write and a statistics write against packets of the same
       queue, a read and a watermark read-clear against updates in flight, a
       read right after the last packet, with each of the eight partitions
       forcing a slot under continuous traffic in the stated cycle
     - Configuration slots
   * - ``config``
     - every register's reset value and read-back, memory read-clear,
       unknown operations, wrong word counts, a packet cut by a new start,
       words outside a packet, unknown targets, spaces and addresses (the
       partition's own status 3 from each of the eight),
       writes to read-only registers, ``CFG_ERRORS``, timeouts with
       ``CFG_TIMEOUT`` at 1 and at 14 (columns 2 and 3 late, 0 and 1 in
       time) with the next request sent at once, response backpressure
     - R5, Configuration
   * - ``bist``
     - BIST started on two partitions under back-to-back minimum packets,
       busy status for memory accesses during the test, pass bits, every
       packet before and after against the model. Then BIST on all eight
       partitions after traffic and profile writes, with the busy status, the
       pass bits, every word of pipeline 7 and the used words of the others
       read back as zero
     - R6, Memory test
   * - ``marking``
     - every mark decided exactly from the LFSR state after the reset, with
       ``P`` spread over its whole range and saturated, then a written seed
       of 0, the reset seed and distinct seeds with marking rates of about
       0.25 and 0.6 between the thresholds and queues below and above them,
       then a core reset and exact marks again. After each reset one packet
       per pipeline waits for ``R`` of 0xFBFF
     - R7, Marking
   * - ``reports``
     - all eight pipelines sampling every packet at back-to-back load,
       delivered and dropped counts per pipeline. Then telemetry packets with
       bitmap 0x0C00, every one sampled, spaced so that none waits. A report
       whose packet left 9 cycles after its handshake without MAC
       backpressure must carry exactly that packet's egress time, and its
       hop latency must equal the egress time less the ingress time. This
       comparison is made in every run
     - R8, Reports
   * - ``export``
     - partial beats after ``EXPORT_FLUSH``, single-report beats at a flush
       time of 0, bursts against random and held-low ``exp_ready``,
       ``EXPORT_BEATS``. Then long reports held in both report places, a core
       reset with both places of every pipeline full and a packet cut on each,
       sampled reports after it with none from before the reset allowed, and
       every partition counter made nonzero. Each counter is read-cleared
       alone and all seven are read after it, every counter in turn on
       pipeline 0 and one on each other pipeline
     - Reports, Export, Partition registers

Running
-------

The bench is built by Verilator with ``--binary --timing`` and the timescale
1ns/1ps, from the RTL, ``tb/models/fakeregfile_128x64.sv``,
``tb/models/fakeram7_128x64.sv``, ``tb/telemetry_tb_pkg.sv`` and
``tb/telemetry_quad_tb.sv``. It is run from the repository's root with
``+test=<run>`` and ``+period_ns=<clk period>``. ``+verbose`` prints every
response checked, ``+max_errors=<n>`` changes the stop after 20 errors, and
``+cases=<folder>`` reads cases from another folder. A run passes when its
last line is ``BENCH PASS``. A failure names the specification's section. A
watchdog ends every run after 40,000 cycles.

The bench sets no register of the design, so the start of ``reset_tod`` with
``tod_clk`` held meets whatever state the ``tod_clk`` domain powers up in. To
try random states on RTL, build with ``--x-initial unique`` and run with
``+verilator+rand+reset+2`` and ``+verilator+seed+<n>``. The netlist
simulations of the sign-off start from random states in any case.

Mutants
-------

The sign-off command draws mutants of the RTL and runs the bench on each. In
its draw on commit d32b642 with the stretch of slow ``tod_ns`` in
``reset_tod``, every mutant of the whole draw is caught, and one of the 20
control mutants survives: ``rst_n && tod_running`` stuck at 1 in
``u_time.capture``. The draw has not been repeated on the present RTL.

The time-sync side clears its toggle under its reset without taking a
sample. For a ``tod_rst_n`` pulse across one ``tod_clk`` edge, and from some
power-up states, that change of the toggle reaches the core in the same
cycle in which ``tod_running`` rises again, because the two cross through
equal synchronizers. A capture that looks only at ``tod_running`` in its own
cycle then loads the held sample, which is older than the reset. The one-edge
pulses of ``reset_tod`` show this as time on the epoch before the step, and
the held start of ``tod_clk`` shows it from random states as a time that
``tod_ns`` never held.

``u_time.capture`` now also needs ``tod_running`` high in the two cycles
before. With that term, ``rst_n && tod_running`` stuck at 1 was caught
neither by ``reset_core`` nor by ``reset_tod``, from a zero start and, in
``reset_tod``, from eight random starts, and it may be redundant. A capture in a core reset is loaded again
by the next capture before it reaches the base, and ``captured`` is held at
0 in reset. A capture with ``tod_running`` low but high in the two cycles
before can only fall in the first cycle of a time-sync reset, and it does
not reach the base because ``diff_valid`` needs ``tod_running`` in the next
cycle, while the synchronized reset stays low for at least one ``tod_clk``
period.

Netlist checks of the project
-----------------------------

The project's scan flush and four-state simulations run on the final
netlists in Icarus, with the kit's cell models read in place and the macro
models of ``tb/models``. The kit's flop models race behind a clock tree at zero delay,
so the scripts write flop and clock-gate models from the kit's primitives
with 1 ps on each flop output.

``make scan-flush-pipe`` and ``make scan-flush-quad``
(``scripts/scan_flush.py``, ``tb/scan_flush_tb.sv``) trace every chain from
its ``scan_in`` bit through scan flops, buffers, inverters and the
partitions' scan ports to its ``scan_out`` bit, and fail on a fork, a dead
end, a chain that ends on the wrong output, or a flop on no chain. The
length and polarity of each chain come from the netlist. All chains then
shift together with ``scan_en`` and ``test_mode`` at 1, 256 pseudo-random
bits and then zeros, and every output is compared bit by bit, an unknown
counting as a mismatch, from exactly its chain's length on.

``make four-state-pipe`` and ``make four-state-quad``
(``scripts/four_state.py``, ``tb/four_state_tb.sv``) start every flop
unknown, hold both resets for 48 core cycles with the clocks running and
every other input at 0, and then check every one-bit output in each of the
64 cycles from 140 cycles after the release. A control output that is ever
unknown fails the run. The check was seen to fail with ``rst_n`` held high
throughout. It cannot see the time-sync reset, because no control output
depends on the ``tod_clk`` domain.

Memory test on the netlists
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make bist-gls`` runs the ``bist`` run of the bench three times in
Verilator, built as for the bench (``scripts/bist_sim.py``): on the RTL, on
the partition's final netlist in all eight places of the top's RTL
(``bist-gls-pipe``), and on the top's final netlist with the partition's
netlist in every place (``bist-gls-quad``), so that all 32 macros are tested
through gates. The kit's combinational cells are read from its Verilog
models. Verilator has no UDPs, so the script writes the scan flops and the
clock gates again with the same function, the gate's latch open while
``CLK`` is low. The netlists default to ``build/pipe/6_final.v`` and
``build/quad/6_final.v`` and are set by ``PIPE_NETLIST`` and
``QUAD_NETLIST``.

The bench prints two lines for each test: how long ``tm<n>_ready`` was held
low and how many cycles after the start request it fell, and the pass bits
of the four memories when ``done`` is read. A run passes when the bench
passes, every partition reports every pass bit set, every hold starts at
the specification's delay for its column, the tests in idle partitions
last the specification's 1,410 cycles, and a netlist run repeats the RTL
run's holds and read cycles exactly.

The macro models of ``tb/models`` take a fault by plusarg: ``+fault`` names
one macro by partition and memory (``u_pipe3.u_stat_bytes``), and
``+stuck_word`` with ``+stuck_bit`` hold one bit at 0, or ``+alias_word``
with ``+alias_to`` send every access of one word to another.
``make bist-fault-rtl`` and ``make bist-fault-gls`` (the top's netlist) run
a stuck bit in ``u_pipe3.u_stat_bytes`` (word 42, bit 17) and an aliased
word in ``u_pipe6.u_profile`` (word 100 to 37). Both words are outside the
queues that the run's traffic uses, so the bench fails on the faulted
partition's ``BIST`` read only. A fault run passes when exactly the faulted
memory's pass bit is clear. ``make test-bist-check`` holds a clean run to a
fault's result, a faulted run to a clean result, and a fault to the wrong
memory, and each must fail.

Choices where the specification is silent
-----------------------------------------

- The hop latency is the egress time less the ingress time as inserted, so it
  is the egress time itself when the ingress time was not valid.
- A memory access is taken to time out when ``CFG_TIMEOUT`` is 1 and never
  when it is at least 24 cycles above the register round trip.
- ``tod_ns`` only jumps forward, since the core time never goes backwards.
  It may advance more slowly than real time.
- An input stall means a cycle with ``tm<n>_ready`` low, whether or not a beat
  is offered in it.
- An offset of ``tm<n>_ts`` from core time is kept within ``2^31 - 2^20`` ns
  either way, so the sign-extended difference names one ingress time whatever
  the time crossing adds.
- Not tested: a remaining hop count of 0 together with a missing field, and a
  minimum threshold above the maximum with the average between them.
