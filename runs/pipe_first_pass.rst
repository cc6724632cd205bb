Partition first full pass
=========================

The partition ran from synthesis to GDS for the first time (``make
final-pipe``, 8 threads), at commit a5ecb3e with the flow changes that
followed it. Three changes came before it. The input stage's clock gates
now open on registered state (commit fd71062), which removed the three
gating misses of the trial (pipe-3). Every partition port gets a buffer in
the placement stage (``buffer_ports``), which the electrical check asks for.
The packet stubs are 50 um long, and M6 beside them is blocked, for the
top's drawn packet buses (runs/quad_packet_buses.rst).

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS at SS (ps)
     - hold WNS (ps)
     - other
   * - synthesis
     -
     -
     - 30,351 cells, 8,881 flops, 41 clock gates, 4,438 um2
   * - floorplan
     -
     -
     - 148.608 by 92 um, 48%, 816 free M6 tracks per packet edge
   * - placement
     - -12.6 / -24.3 (ideal clocks)
     -
     - 49%, SLVT 4.0% of 31,347 cells
   * - tree, before repair
     - -59.3 / -782
     - -58.7
     - 742 buffers, 8,922 sinks
   * - tree, after repair
     - +11.7 / 0
     - +6.0
     - 56%, 5,563 hold buffers; port registers within 28.8 ps of their mean at SS, 23.0 ps at FF
   * - global route, two repair rounds
     - +5.0 / 0
     - +7.1
     - overflow 0, 378,687 um
   * - detailed route, first pass
     - not extracted
     - not extracted
     - 24,738 markers

The router's first pass took 42 minutes on 8 threads and ended with 24,738
markers, most of them on M2 to M4::

  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
  CutSpcTbl            0      0      0      0    370      0    446      0    411      0
  EOL                  0    701      0    215      0    185      0    187      0      6
  Metal Spacing       12    493      0   1101      0   1646      0    584      0    138
  Short                0   2335     59    490     18    704     59    315     54    681
  eolKeepOut           0   3777      0    708      0    955      0    976      0     73

Its second pass had not ended 56 minutes later, and the stage was stopped.
``route.tcl`` now bounds detailed routing with ``-droute_end_iter 1``, so the
first GDS and the whole sign-off run see every remaining problem, as this
pass intends. The bound was meant to stop after the first pass, but the
router counts its passes from 0 and ran a second one. The second bounded run
repeated the first pass exactly (24,738 markers after 42 minutes of routing)
and was still in its second pass when this record was written, so no routed
database, GDS or extracted timing of the partition exists yet. The markers
are the closure work that follows.
