Runs
====

Each row is one run of the flow, from a clean build folder unless noted.
Timing is at SS (0.63 V, 100 C) with 5% OCV, 27 ps setup uncertainty, scan
flops and clock gates, ideal clocks and placement parasitics. Hold, overflow
and DRC are given where the run reached the stage that measures them.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - record
   * - pipe-1
     - working tree before 7b5d1d9 (MD 32)
     - partition
     - detailed placement
     - -111.9
     - -1,131
     - not run
     - not run
     - not run
     - 33,581
     - ``pipe_place_bist_drain.rst``
   * - pipe-2
     - 8d38f06 (MD 16)
     - partition
     - detailed placement
     - +4.5
     - 0
     - not run
     - not run
     - not run
     - 29,931
     - ``pipe_place_bist_drain.rst``, ``pipe_sizing.rst``
   * - quad-1
     - working tree before 8d38f06 (MD 32)
     - top
     - detailed placement
     - -338.2
     - -63,646
     - not run
     - not run
     - not run
     - 16,082
     - ``quad_place_timing.rst``
   * - quad-2
     - working tree after 4666484 (MD 16)
     - top
     - detailed placement
     - -3.5, or -109.8 with the partition view's clock tree path as zero
     - -3.5, or -527
     - not run
     - not run
     - not run
     - 17,758
     - ``quad_place_timing.rst``
   * - quad-3
     - working tree after e7e581a, partition views after its clock tree
     - top
     - detailed placement
     - -4.4
     - -6.6
     - +33.3 (ideal clocks)
     - not run
     - not run
     - 17,752
     - ``quad_place_cts_view.rst``
   * - pipe-3
     - a2ee5b1 and the tree stage after it
     - partition
     - global route (stopped before detailed route)
     - -32.6
     - -86.9
     - +7.5
     - 0
     - not run
     - 8,922 clock sinks
     - ``pipe_cts_route_trial.rst``
   * - quad-4
     - 4d9753b to 2cc4e81, route study and global route trials before it
     - top
     - tree; global route with the tree stopped after about three hours
     - -19.9 after the tree (estimate: views from the partition's global route)
     - -68.1
     - -32.3 on packet inputs into the partitions
     - 341,292 (study), 729 and then 0 (buses drawn)
     - not run
     - 17,449
     - ``quad_packet_buses.rst``
   * - pipe-4
     - a5ecb3e and 379a22c
     - partition
     - tree: +11.7 setup, +6.0 hold; global route: +5.0, +7.1
     - +5.0 (global route)
     - 0
     - +7.1 (global route)
     - 0
     - 24,738 router markers after the first pass; 8,380 after two passes (+5.9 setup, -4.7 hold extracted); database lost
     - 30,351 at synthesis
     - ``pipe_first_pass.rst``
   * - pipe-5
     - 5d26564
     - partition
     - global route, stopped (packet inputs -60 ps minimum)
     - -83.5 after the tree
     - -3,482
     - -58.6
     - not reached
     - not run
     - 7,562 um2, 58%
     - ``pipe_input_budget.rst``
   * - pipe-6
     - 78f9fa6
     - partition
     - global route, stopped (packet inputs -40 ps minimum)
     - -40.3 after the tree
     - -348.7
     - -19.0
     - not reached
     - not run
     - 7,491 um2, 57%
     - ``pipe_input_budget.rst``
   * - pipe-7, pipe-8
     - 110cb2a, 6fc5c47, 7c3a734
     - partition
     - global route (packet inputs 460 / -40 ps); detailed route refused
     - -39.4 (global route)
     - -385.4
     - -40.6
     - 23
     - not run
     - 7,500 um2, 57%
     - ``pipe_input_budget.rst``
   * - quad-5
     - b587936 (trial of the top's placement and clock rule on the quad-4 views)
     - top
     - tree; global route probes
     - -27.5 after the tree
     - -107.9
     - -24.6 on packet inputs
     - 0 (derating 0), not ended at 0.1
     - not run
     - 18,164
     - ``quad_route.rst``
   * - pipe-9
     - 2f563a2 (route), 9e65605 (final)
     - partition
     - GDS; first whole sign-off run
     - +1.7 (sign-off, SS)
     - 0
     - -0.0002 at FF, 1 endpoint (sign-off)
     - 0
     - 24,738 router markers after the first pass; 1,030 LVS shorts
     - 30,351 at synthesis; 7,438 um2, 57%
     - ``first_full_pass.rst``
   * - quad-6
     - 0d9cfd6 (global route), d72d21c (route), 9f12561 (final)
     - top
     - GDS (views of pipe-9's tree stage, an estimate)
     - -147.1 (route stage, extracted, SS)
     - -1,545.5
     - -40.2
     - 0
     - 21,213 router markers after the first pass
     - 18,184 placed
     - ``first_full_pass.rst``
   * - quad-7
     - dcb8c4a (committed while it ran)
     - top
     - GDS on pipe-9's routed views; whole sign-off run stopped by the memory limit
     - -86.2 (sign-off, SS)
     - -602.4 (sign-off, SS)
     - -22.2 at FF, 554 endpoints (sign-off)
     - 0
     - 3,033 router markers after four passes; 2,953 routing violations at sign-off
     - 18,085 placed
     - ``closure_pass.rst``
   * - pipe-10
     - ab9b7d2
     - partition
     - detailed route, stopped in the fifth pass
     - +9.7 (global route)
     - 0
     - +10.6 (global route)
     - 0
     - 26,493, 8,886, 8,250 and 4,826 router markers after four passes
     - not written
     - ``closure_pass.rst``
   * - pipe-11
     - 6a97841
     - partition
     - detailed route, stopped in the fourth pass
     - +9.0 (global route)
     - 0
     - +11.8 (global route)
     - 0
     - 25,621, 9,352 and 8,317 router markers after three passes
     - not written
     - ``second_closure_pass.rst``
   * - quad-8
     - a063d9b
     - top
     - GDS on pipe-9's routed views; sign-off checks but lvs, drc, levels and record
     - -46.5 (sign-off, SS; output setup on ``exp_data`` and ``scan_out``)
     - -2,426 (sign-off, SS: 216 on register endpoints, 2,210 on outputs)
     - -8.8 at FF, 42 endpoints (sign-off)
     - 0
     - 2,834 router markers after four passes; 2,767 routing violations at sign-off
     - 18,086 placed
     - ``second_closure_pass.rst``
   * - pipe-12
     - 82fb00d
     - partition
     - GDS, from pipe-11's global route; sign-off checks without the function checks and drc
     - +4.8 (sign-off, SS)
     - 0
     - +2.0 at FF (sign-off)
     - 0
     - 25,621, 9,352, 8,317 and 4,565 router markers after four passes; 4,608 routing violations, 274 LVS shorts at sign-off
     - 45,965 routed, without taps and fillers (pipe-9: 42,781)
     - ``second_closure_pass.rst``
   * - quad-9
     - 07817d6 with the decoder moved into the column (taken out again)
     - top
     - global route, stopped after 35 minutes in its congestion passes
     - -12.3 (placement, 14 outputs)
     - -64.4 (placement)
     - +24.4 (placement)
     - not reached
     - not reached
     - not counted
     - ``third_closure_pass.rst``
   * - pipe-13
     - a5078ef
     - partition
     - ECO trials on pipe-12's routed database; router stopped by DRT-1231
     - +4.8 (before the ECO)
     - 0
     - -6.4 at FF (the ECO's own extraction)
     - not run
     - 605,154 markers at 30% of the first pass with the extraction in the ECO's session (545,110 in the router test, 3,917 in the test without it)
     - 29 cells added (not written)
     - ``third_closure_pass.rst``
   * - quad-10
     - fd83020 to the route stage, e469d43 for the ECO and final stage
     - top
     - GDS on pipe-12's views, after an ECO of 105 flavour swaps; sign-off checks but lvs and the whole run's own items
     - -54.2 (sign-off, SS; outputs -31.0 on 256 ``exp_data``)
     - -1,079.9 (flat timing, func at SS)
     - -13.4 at FF, 84 endpoints (sign-off)
     - 0
     - 18,688, 6,269, 5,255 and 2,557 router markers after four passes; 2,483 routing violations at sign-off
     - 23,294 routed, without taps and fillers
     - ``third_closure_pass.rst``
   * - pipe-14
     - e382c8f
     - partition
     - global route; detailed route refused (limit -20 ps)
     - -25.9 (global route; pipe-12: +9.0)
     - not kept
     - +3.7 (global route)
     - 0
     - not run
     - one clock leaf split; port registers within 28.8 ps after the tree
     - ``fourth_closure_pass.rst``
   * - quad-11
     - d32b642 (RTL), e382c8f (top flow), on pipe-12's views
     - top
     - GDS after an ECO of 47 flavour swaps; sign-off checks but drc, lvs and the whole run's own items
     - outputs -26.0 (sign-off, SS; 7 ``exp_data``); registers pass
     - not kept
     - -6.3 at FF, 52 endpoints (sign-off); flat -25.1 at FF
     - 0
     - 3,490 router markers after four passes; drc not ended (machine lost)
     - 14,862 at synthesis
     - ``fourth_closure_pass.rst``
   * - pipe-15
     - c7d299d, from an empty build folder
     - partition
     - GDS; whole sign-off run (``--record``)
     - -0.9 (sign-off, SS; 1 endpoint)
     - -0.9
     - -1.8 at FF, 3 endpoints (sign-off)
     - 0
     - 3,974 router markers after four passes; 4,074 routing violations, 231 LVS shorts, 544 DRC violations at sign-off
     - 30,351 at synthesis; 7,695 um2, 59% after fill
     - ``fourth_closure_pass.rst``
   * - quad-12
     - c7d299d, from an empty build folder, on pipe-15's views
     - top
     - GDS after an ECO of 15 flavour swaps; sign-off checks but drc, lvs, gatesim and the whole run's own items
     - -6.6 (ECO's extraction, 3 endpoints, ``exp_data[316]``)
     - -15.3 (ECO)
     - -24.8 after global route repair; sign-off below
     - 0
     - 3,777 router markers after four passes
     - 14,862 at synthesis
     - ``fourth_closure_pass.rst``
   * - pipe-16
     - 145371e, from an empty build folder
     - partition
     - GDS after twenty routing passes; whole sign-off run (``--record``); ECO tried three times, stopped by DRT-1231
     - -14.7 (sign-off, SS; 1 endpoint)
     - -14.7
     - -7.1 at FF, 9 endpoints (sign-off)
     - 0
     - 1,153 router markers after twenty passes; 1,274 routing violations, 25 LVS shorts, 348 DRC violations at sign-off
     - 30,351 at synthesis
     - ``fifth_closure_pass.rst``
   * - quad-13
     - 145371e, from an empty build folder, on pipe-16's views
     - top
     - GDS after an ECO of 19 flavour swaps; sign-off checks (lvs stopped at a 26 GB memory group) and the project's checks
     - -9.6 (ECO's extraction, 3 endpoints); sign-off outputs -13.4
     - -19.0 (ECO)
     - -25.1 after global route repair; -13.3 at FF at sign-off, 117 endpoints
     - 0
     - 2,638 router markers after six passes; 2,587 routing violations at sign-off
     - 14,862 at synthesis
     - ``fifth_closure_pass.rst``
   * - pipe-17
     - 4e7bc3c with the packet inputs' minimum delay at -50 ps and the spine outputs' at -30 ps (trial, not committed)
     - partition
     - clock tree; stopped in global route
     - -86.0 (after the tree stage's repair)
     - -4,336
     - -48.9 (after the tree stage's repair)
     - not run
     - not run
     - 30,351 at synthesis; 7,542 um2 after the tree stage
     - ``fifth_closure_pass.rst``
   * - pipe-18
     - pipe-16's routed database; ECO and finish stages of 93a7872, built by ``make signoff`` at fc97ff8
     - partition
     - GDS after a metal-free ECO of 18 flavour swaps; whole sign-off run (``--record``)
     - +6.1 (ECO); setup met at sign-off
     - 0 (ECO)
     - -7.1 at FF, 5 endpoints (sign-off)
     - 0
     - as pipe-16: 1,274 routing violations, 25 LVS shorts, 348 DRC violations at sign-off
     - 30,351 at synthesis
     - ``sixth_closure_pass.rst``, ``bist_gate_level.rst``
   * - pipe-19
     - 89a3fba with the packet inputs' minimum delay at -20 ps (trial, not committed)
     - partition
     - clock tree
     - +1.6 (after the tree stage's repair)
     - 0
     - +6.0 (after the tree stage's repair)
     - not run
     - not run
     - 7,418 um2 after the tree stage
     - ``sixth_closure_pass.rst``
   * - pipe-20
     - fc97ff8 as pipe-19, the memory cluster at 0.49 of the width, clock rule at the default width with double spacing, 6 threads (trial, not committed)
     - partition
     - six routing passes (``-droute_end_iter 5``)
     - -15.5 (after the tree stage's repair); -18.9 after global route repair
     - -37.7
     - -13.4 (after the tree stage's repair); +10.1 after global route repair
     - 0
     - 2,503 router markers after six passes, no Rect Only (pipe-16: 2,935 after six)
     - 7,528 um2 after the tree stage
     - ``sixth_closure_pass.rst``
   * - pipe-21
     - fc97ff8 as pipe-20 with the clock rule unchanged, 3 threads (trial, not committed)
     - partition
     - clock tree
     - -15.5 (after the tree stage's repair)
     - -37.7
     - -13.4 (after the tree stage's repair)
     - not run
     - not run
     - 7,528 um2 after the tree stage
     - ``sixth_closure_pass.rst``
   * - quad-14
     - 89a3fba's tree stage with clusters of at most 10 sinks within 20 um, on quad-13's placement (trial, not committed)
     - top
     - clock tree
     - +1.8 (after the tree stage's repair)
     - 0
     - -18.2 (after the tree stage's repair)
     - not run
     - not run
     - 14,862 at synthesis (as quad-13)
     - ``sixth_closure_pass.rst``
   * - quad-15
     - fc97ff8 on pipe-18's views, by ``make signoff`` on a clean clone (placement and tree stage run at 93a7872 with the same files)
     - top
     - GDS after an ECO of 19 flavour swaps; whole sign-off run (``--record``), lvs failed in place with a MemoryError under a 24 GB limit
     - -9.6 (ECO's extraction, 3 endpoints); sign-off outputs -13.4, registers met
     - -19.0 (ECO)
     - -23.8 after global route repair; -12.4 at FF at sign-off, 109 endpoints
     - 0
     - 2,638 router markers after six passes; 2,587 routing violations, 2,504 DRC markers in 17 rules at sign-off
     - 14,862 at synthesis
     - ``sixth_closure_pass.rst``, ``bist_gate_level.rst``
   * - quad-16
     - 6c55855 and place.tcl with rooms (trial, not committed), graded partition abstract, pipe-18 timing views
     - top
     - detailed placement
     - -56.6
     - -1,253.3
     - +34.8 (ideal clocks)
     - not run
     - not run
     - 14,862 at synthesis
     - ``seventh_closure_pass.rst``
   * - quad-17
     - as quad-16 with the exp ports in bit order (trial)
     - top
     - detailed placement
     - -21.0
     - -279.9
     - +16.5 (ideal clocks)
     - not run
     - not run
     - 14,862 at synthesis
     - ``seventh_closure_pass.rst``
   * - quad-18
     - as quad-17 with the decoder's and packer's unnamed logic in their rooms (trial)
     - top
     - detailed placement
     - -234.4
     - -6,540.6
     - +15.6 (ideal clocks)
     - not run
     - not run
     - 14,862 at synthesis
     - ``seventh_closure_pass.rst``
   * - quad-19
     - as quad-18, decoder room the whole column north of the spine (trial)
     - top
     - detailed placement
     - -429.2
     - -19,616.1
     - +30.6 (ideal clocks)
     - not run
     - not run
     - 14,862 at synthesis
     - ``seventh_closure_pass.rst``
   * - quad-20
     - as quad-19, decoder only, turned a quarter (trial)
     - top
     - detailed placement
     - -307.7
     - -13,244.3
     - +19.9 (ideal clocks)
     - not run
     - not run
     - 14,862 at synthesis
     - ``seventh_closure_pass.rst``
   * - quad-21
     - efa0c32
     - top
     - tree; global route with overflow (303 cells at the exp cones)
     - -4.8 placement, -5.2 tree
     - -6.5 (tree)
     - +10.0 (tree)
     - 303 cells, stopped
     - not run
     - 14,862 at synthesis
     - ``seventh_closure_pass.rst``
   * - quad-22
     - 741e44f
     - top
     - tree; global route stopped with GRT-0232 (58 cells at the exp cones)
     - -1.5 placement, -0.3 tree
     - -0.3 (tree)
     - +10.0 (tree)
     - 58 cells, stopped
     - not run
     - 14,862 at synthesis
     - ``seventh_closure_pass.rst``
   * - pipe-22
     - e3658d1 (graded stubs; flow of 0b07f93)
     - partition
     - GDS; whole sign-off run with --record: SIGNOFF OPEN, 26 passed
     - +12.5 (sign-off)
     - 0
     - -0.7 at FF, 1 endpoint (sign-off)
     - 0
     - 0 router violations after 29 passes; routing, lvs, drc pass
     - 7,400 um2 after the tree stage
     - ``graded_stubs.rst``
   * - quad-25
     - 688001d flow on pipe-22's views
     - top
     - GDS; no sign-off run
     - +10.8 (flow's ECO extraction)
     - 0
     - -58.4, 269 endpoints (flow)
     - 0
     - 111 router markers
     - 27,322 at placement
     - ``graded_stubs.rst``, ``seventh_closure_pass.rst``

   * - quad-26
     - 414ea0b flow on pipe-22's views
     - top
     - ECO (no final stage, no sign-off run)
     - +5.2 (flow's ECO extraction)
     - 0
     - +2.1 (flow)
     - 0
     - 15 router markers, all beside column 0's tap
     - 27,322 at placement
     - ``eighth_closure_pass.rst``
   * - pipe-23
     - 414ea0b, release 1.0 (make signoff, clean clone)
     - partition
     - GDS; whole sign-off run: SIGNOFF OPEN, 27 passed, open: clocks
     - +12.5 (sign-off)
     - 0
     - +0.4 at SS, +3.1 at FF (sign-off)
     - 0
     - 0 router violations; routing, lvs, drc pass
     - 30,351 at synthesis
     - ``release_1_0.rst``
   * - quad-27
     - 414ea0b, release 1.0 (make signoff, clean clone), on pipe-23's views
     - top
     - GDS; whole sign-off run (see the record)
     - setup met at SS (sign-off)
     - 0
     - -6.4 at FF, 6 endpoints (sign-off)
     - 0
     - 15 router markers; 4 shorts in lvs
     - 14,862 at synthesis
     - ``release_1_0.rst``
   * - quad-28
     - trial of 0406633's flow with the column roots spread, on pipe-23's views
     - top
     - ECO (no sign-off run)
     - +5.3 (flow's ECO, constraints read before the parasitics)
     - 0
     - -17.0, 89 endpoints (flow, same reading)
     - 0
     - 58 router markers, beside the M5 straps at x 116 and 127 um
     - 27,326 at placement
     - ``ninth_closure_pass.rst``
   * - quad-29
     - 0406633, on pipe-23's views
     - top
     - GDS; whole sign-off run: SIGNOFF FAIL, 20 passed; grid, ir, drc, lvs, electrical pass but for their stale pending rows; open: routing, slack, clocks, levels
     - +5.1 at SS (sign-off)
     - 0
     - -5.8 at FF, 1 endpoint (sign-off)
     - 0
     - 1 router marker (M3 spacing); lvs finds no short; drc passes
     - 27,237 at placement
     - ``ninth_closure_pass.rst``
   * - pipe-24 trials
     - e5703dd's flow, then clusters of 12 and a last setup round
     - partition
     - global route, three times on one placement (no detailed route)
     - +5.8, -33.0, -0.0 (global route)
     - 0, -48.0, -0.0
     - +11.8, +9.8, -3.4 (global route)
     - 0
     - clock-pin slew at SS 103.0, 72.5, 72.5 ps (global route)
     - 30,351 at synthesis
     - ``tenth_closure_pass.rst``
   * - pipe-24
     - 61c6351
     - partition
     - GDS; whole sign-off run: SIGNOFF PASS, 28 passed
     - +3.4 (sign-off)
     - 0
     - +8.3 (sign-off)
     - 0
     - 0 router violations after 28 passes (99.5 min); routing, lvs, drc pass; clock-pin slew 51.7 ps at TT
     - 30,351 at synthesis
     - ``tenth_closure_pass.rst``
   * - quad-30
     - e7f521a, on pipe-24's views
     - top
     - GDS; sign-off run stopped after 30 minutes (slack, lvs, routing open)
     - +5.0 (flow's ECO)
     - 0
     - -4.3 at FF, 2 endpoints (sign-off)
     - 0
     - 22 router markers in one spot; lvs 4 shorts
     - 27,237 at placement
     - ``tenth_closure_pass.rst``
   * - quad-31
     - 109fb91, on pipe-24's views
     - top
     - GDS; whole sign-off run: SIGNOFF FAIL, 25 passed; routing and levels pass but for their stale pending rows; open: slack, clocks
     - +6.6 at SS (sign-off)
     - 0
     - -4.3 at FF, 1 endpoint (sign-off)
     - 0
     - 0 router markers after 18 passes; routing, lvs, drc pass
     - 27,237 at placement
     - ``tenth_closure_pass.rst``
   * - pipe-25
     - dac3fb9 (repaired RTL, pipe-24's flow)
     - partition
     - global route, stopped: the floorplan asked for 149.904 um at 48% (13,791 um2, over the 13,700 of the outline)
     - -5.6 (tree stage)
     - -5.6
     - +5.6 (tree stage)
     - not run
     - not run
     - 30,878 at synthesis
     - ``repairs_layout.rst``
   * - pipe-26
     - 77adfda (width held to the outline)
     - partition
     - global route, stopped when the bench found the report's ingress-valid fault (f6c5d36)
     - +1.25 (tree stage)
     - 0
     - -2.3 (tree stage)
     - not run
     - not run
     - 30,878 at synthesis
     - ``repairs_layout.rst``
   * - pipe-27
     - f6c5d36
     - partition
     - global route; detailed route stopped after minutes for a leaf at 150.8 ps of clock-pin slew
     - -13.1 (global route)
     - -21.4
     - -6.8 (global route)
     - 0
     - clock-pin slew at SS 150.8 ps, 4 pins > 60 (global route)
     - 30,713 at synthesis
     - ``repairs_layout.rst``
   * - quad-32 trials
     - f6c5d36's top flow, then 493e1d2's, on pipe-27's tree-stage database
     - top
     - global route, four times (no detailed route); the second stopped, its skew test having flagged 4,335 scan hops
     - -36.9, -23.4, -33.5 (global route)
     - not read
     - -10.7, -11.9, -11.9 (global route, at partition pins of the tree-stage views)
     - 0
     - clock-pin slew at SS 66.9, 66.9, 44.3 ps; port-register spread 39.1, 29.4, 28.5 ps (global route)
     - 14,913 at synthesis
     - ``repairs_layout.rst``
   * - pipe-28
     - 3219b84 (placement of pipe-27)
     - partition
     - GDS; whole sign-off run: SIGNOFF FAIL, 24 passed; open: slack, clocks, electrical, ir
     - +9.1 (sign-off)
     - 0
     - -1.7 at FF, 1 endpoint (sign-off)
     - 0
     - 0 router violations after 30 passes (111.4 min); ECO with new cells left out (120 markers); routing, lvs, drc pass; clock-pin slew 94.0 ps at TT
     - 30,713 at synthesis
     - ``repairs_layout.rst``
   * - quad-33
     - 493e1d2, on pipe-28's views
     - top
     - GDS; sign-off run without drc, lvs, bench, mutants, coverage, gatesim: slack fails on 1 endpoint (mode shift)
     - +5.8 (flow's ECO); shift -5,669.8 at SS (sign-off)
     - 0 in mode func
     - passes at FF (sign-off)
     - 0
     - 0 router markers (1,487 s); routing passes
     - 14,913 at synthesis
     - ``repairs_layout.rst``
   * - pipe-29
     - d693008 with the tree and global route changes of the record, not kept (placement of pipe-28)
     - partition
     - detailed route, stopped after 10 minutes
     - +4.9 (global route)
     - not read
     - -2.0 (global route)
     - 0
     - not routed; clock-pin slew at SS 57.5 ps at most on the global route
     - 30,713 at synthesis
     - ``closing_repairs.rst``
   * - pipe-30
     - ee05dd4, ECO stage on pipe-28's route
     - partition
     - GDS; whole sign-off run: SIGNOFF FAIL; open: slack, electrical, routing and more
     - -86.6 (sign-off)
     - -960.8 (sign-off, 52 endpoints)
     - -24.0 at FF (sign-off)
     - 0
     - 0 router violations after 32 passes (10,393 s for the stage); sign-off routing: 7 M6 spacing markers at packet stubs
     - 30,713 at synthesis, 472 cells added by the ECO
     - ``closing_repairs.rst``
   * - quad-34
     - ee05dd4, on pipe-28's views
     - top
     - GDS; whole sign-off run: SIGNOFF OPEN, 28 passed; open: levels (the partition fails)
     - +6.3 (sign-off)
     - 0
     - +7.0 at FF (sign-off)
     - 0
     - 0 router markers; routing, drc and lvs pass
     - 14,913 at synthesis
     - ``closing_repairs.rst``
   * - pipe-31
     - 3378fc7 (tree stage copied from trial pipe-29, whose scripts equal 3378fc7's; placement of pipe-28)
     - partition
     - detailed route, stopped in pass 52 with 6 markers
     - -23.3 (global route)
     - -28.6 (global route)
     - +10.7 (global route)
     - 0
     - 6 router markers from pass 36 to 52 (M2 end-of-line, M3 spacing); no routed database
     - 30,713 at synthesis
     - ``final_closure.rst``
   * - quad-35
     - c359a0f, on pipe-28's views
     - top
     - GDS; whole sign-off run: SIGNOFF OPEN, 28 passed; open: levels (the partition fails)
     - +5.5 (sign-off); mode shift +628.8, ``scan_en`` into the partitions +3,266.7
     - 0
     - +1.6 at FF (sign-off)
     - 0
     - 0 router markers (2,066 s); routing, drc and lvs pass
     - 14,913 at synthesis
     - ``final_closure.rst``
   * - pipe-32
     - 365f506 (global route of pipe-31; 12 threads)
     - partition
     - detailed route to pass 36, then the marker step, stopped in its second round
     - -23.3 (global route)
     - -28.6 (global route)
     - +10.7 (global route)
     - 0
     - 6 router markers at pass 36, as pipe-31 at every pass; 20 after the marker step's first round; no routed database
     - 30,713 at synthesis
     - ``final_closure.rst``
   * - pipe-33
     - c1dfd14 with ``runs/patches/pipe-33.patch`` (placement of pipe-28)
     - partition
     - global route (trial)
     - 0.0 (global route)
     - 0.0 (global route)
     - -0.1 (global route)
     - 0
     - not routed
     - 30,713 at synthesis; 44,317 instances at global route
     - ``final_closure.rst``
