Partition first full pass
=========================

The partition ran from synthesis through detailed routing for the first time
(``make route-pipe``, 8 threads), at commit a5ecb3e with the flow changes that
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
   * - detailed route, two passes
     - +5.9 / not read
     - -4.7 at FF
     - 8,380 markers

The router's first pass took 42 minutes on 8 threads and ended with 24,738
markers, most of them on M2 to M4::

  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
  CutSpcTbl            0      0      0      0    370      0    446      0    411      0
  EOL                  0    701      0    215      0    185      0    187      0      6
  Metal Spacing       12    493      0   1101      0   1646      0    584      0    138
  Short                0   2335     59    490     18    704     59    315     54    681
  eolKeepOut           0   3777      0    708      0    955      0    976      0     73

Its second pass had not ended 56 minutes later, and the stage was stopped.
A second run bounded by ``-droute_end_iter 1`` repeated the first pass
exactly (24,738 markers), because the router counts its passes from 0 and
so ran a second one, and after 87 minutes of routing in all it left 8,380 markers::

  2652 Lef58EolKeepOut     1534 Metal Spacing     1518 Rect Only
  1223 Short                527 Lef58SpacingEndOfLine
   478 Lef58CutSpacingTable 412 Recheck  31 Cut Short  5 NS Metal

Timing with parasitics extracted from that route (``6_route_setup.rpt``,
``6_route_hold.rpt``) was +5.9 ps setup at SS and -4.7 ps hold at FF, the
worst hold path from a report register to ``stage5_length`` and the next
from ``in_qdepth[9]`` to stage 1. The stage then ended with an error after
its last report, with no message in the log, and make deleted its
database. The route stage now ends after the first pass
(``-droute_end_iter 0``), writes its database straight after the antenna
check, and leaves extraction and timing to the final stage, so that the
first GDS and the whole sign-off run see every remaining problem, as this
pass intends. The markers are the closure work that follows.

A third run, bounded to the first pass, finished detailed routing in 53
minutes (a second copy of the stage, started by a make target that depends
on the partition's final views, ran beside it for 40 minutes and wrote to
the same log). Its database was deleted too: make's summary ``grep`` found
none of its lines in the log that the other copy had overwritten, failed,
and ``.DELETE_ON_ERROR`` removed the target. The stages' summary lines now
ignore errors, so only a failure of the stage itself removes its database.

.. list-table::
   :header-rows: 1

   * - detailed route
     - markers
     - setup at SS (ps)
     - hold at FF (ps)
   * - first pass, 42 minutes
     - 24,738
     - not extracted
     - not extracted
   * - second pass, 45 more minutes
     - 8,380
     - +5.9
     - -4.7
