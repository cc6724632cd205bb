Static drop at peak and the bump picture
========================================

No layout was built for this record. The sign-off results of the whole runs
of pipe-18 and quad-15 (``signoff run`` in ``make signoff`` on a clean clone
of fc97ff8) were read in place, with their final databases, and both
pictures and the figures table in the physical design document were drawn
from them by ``make bump-map QUAD_RUN=quad-15`` and ``make ir-maps
PIPE_RUN=pipe-18 QUAD_RUN=quad-15``. ``make ir-sum`` on the same reports
gives::

  rail   sum at peak  at 1.25 peak  limit
  VDD         1.322%        1.653%   3.0%  pass
  VSS         1.326%        1.657%   3.0%  pass
  static drop at 1.25 times peak: pass

The ir items of the two reports read::

  drop/VDD  0.76771 % (at most 0.8), 5.37 mV at clkbuf_macro_1 (81.594, 88.83)
  drop/VSS  0.77243 % (at most 0.8), 5.41 mV at clkbuf_macro_1 (81.594, 89.1)
  drop/VDD  0.55457 % (at most 1.6), 3.88 mV at clkbuf_1_0_0_clk_registers_0_clk (57.834, 108.27)
  drop/VSS  0.55343 % (at most 1.6), 3.87 mV at clkbuf_leaf_3_clk_registers_0_clk (134.136, 113.4)

Both power checks ran the bench's ``workload`` at TT with activity from 797
to 2217.8 ns, and found 40.46 mW in the partition (21.74 mW of it the
macros') and 326.7 mW in the top.

Partition hot spot
------------------

The partition's worst pins, ``clkbuf_macro_1`` at x 81.16 um and
``clkbuf_macro_3`` at 38.77 um, sit in the rows above the last M6 pair of
each supply (VDD 84.1 to 84.388 um, VSS 84.46 to 84.748 um) and just east
of the 1.08 um keep-out of ``u_stat_bytes`` and ``u_stat_depth``. The
nearest VDD M5 strap east of ``clkbuf_macro_1`` is at 84.18 um and runs from
the M6 pair up to 90.473 um. The margin to the partition's share is 0.03%
(0.2 mV). The grid was not changed.

Failing cases
-------------

Each script was run once on a bad input in ``build/checks/ir_maps_cases``:

.. list-table::
   :header-rows: 1

   * - case
     - result
   * - no sign-off folder for the partition
     - ``FAIL partition: build/checks/ir_maps_cases/absent/report.json is missing``, make stops
   * - a partition report without its ir check
     - ``FAIL partition: the ir check was not run in build/checks/ir_maps_cases/no_ir/report.json``
   * - voltage files without the pins above 3 mV
     - ``FAIL ir maps: partition VDD: the voltage file's worst 2.98 mV is not the report's 5.37 mV``
   * - the bump table of a 228 um die on quad-15's database
     - ``FAIL bump map: 75 bumps in build/checks/ir_maps_cases/bumps_228.csv and 75 landings in build/quad/6_final.odb, unmatched B0_00, B0_01, B0_02, B0_03, B0_04``

Not checked
-----------

No sign-off check was run again, and no top with the 228 um die was built,
so the bump table and feed points stay those of the 216 um die. The top's
ir check joins the M6 pin pieces of each partition through its instance, so
it gives no drop at a single landing, and the derivation's 4.7 mV to the
worst landing stands in for it in the physical design document.
