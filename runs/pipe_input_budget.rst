Partition packet-input budgets for the top's hold
=================================================

After its tree, the top missed hold by up to 32.3 ps on every packet input
into a partition (run quad-4, ``quad_packet_buses.rst``). Those nets run
from the top's ports straight onto the partitions' stubs with no cell of
the top, so the hold delay has to come from the partition: its minimum
input delay on ``in_*`` and ``out_ready`` was made negative. Each run
below went from the floorplan through the tree stage (8 threads), and the
figures are the tree stage's after its repair, at SS for setup and at both
corners for hold.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - packet inputs, max / min (ps)
     - setup after the tree (ps)
     - hold after the tree (ps)
     - outcome
   * - pipe-4
     - a5ecb3e, 379a22c
     - 520 / 0
     - +11.7
     - +6.0
     - the top misses hold by 32.3 ps on the views from this partition
   * - pipe-5
     - 5d26564
     - 520 / -60
     - -83.5 (``in_data[491]`` to ``u_input.stage_fields[578]``)
     - -58.6
     - stopped at global route
   * - pipe-6
     - 78f9fa6
     - 520 / -40
     - -40.3 (``in_data[495]`` to ``u_input.stage_fields[582]``)
     - -19.0 (``out_ready`` to ``u_output.skid_valid``)
     - stopped at global route
   * - pipe-7
     - 110cb2a
     - 460 / -40 (``out_ready`` 415 / -40)
     - -23.1 (``in_valid`` to ``u_stats.stage1_queue[0]``)
     - +3.3
     - global route with M2 to M4 derated harder had not ended after 40 minutes; stopped
   * - pipe-8
     - 6fc5c47, 7c3a734
     - 460 / -40
     - -23.1 (the tree stage of pipe-7, reused)
     - +3.3
     - global route at 0.25 on every layer: hold repair inside the router's incremental mode had not ended after 45 minutes; with hold repaired on placement estimates the stage ended in 748 s with 23 overflow, -39.4 ps setup and -40.6 ps hold, and detailed routing was refused

Why -60 ps failed: in this kit a BUFx2 gives about 2.7 times as much
delay at SS as at FF (15 ps against 40). The hold repair at -60 ps needed
about 70 ps more at FF on each packet input, about 240 ps at SS, and an
input that passes an AO21 before its register had about 150 ps of setup
room. At -40 ps the same path still missed by 40.3 ps.

The 520 ps maximum counted 120 ps for the top's share of the path: a port
buffer and 100 um of M7 (50 ps), a repeater (40 ps) and 30 ps of clock
offset. Since the packet nets were drawn as M7 buses straight from the die
edge onto the stubs, no buffer or repeater of the top stands on them, and
the share is the bus (under 10 ps), the 30 ps offset and 20 ps of room:
60 ps. With 460 ps (``in_*``) and 415 ps (``out_ready``) and -40 ps,
hold met after the tree (+3.3 ps) and setup missed by 23.1 ps on an input
that fans out through three gates, with two hold buffers ahead of its port
buffer; the global route stage's repair works on it next.

None of the four could be routed, so the partition went back to the
budgets of pipe-4 (520 / 0 ps, 475 / 0 ps on ``out_ready``) for the first
whole pass (run pipe-9), and the top's packet-input hold misses stay open
in the pending list. The constraints document gives the two ways forward
that these runs leave: a shorter clock latency at the top, or a hold delay
that sits ahead of a register with a full cycle behind it.
