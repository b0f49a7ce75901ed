Runs
====

Each row is a run that decided something. Slack is at the SS corner with scan
flops, clock gates, 5% OCV (10% on the SRAMs) and the specification's
uncertainty in. Placement-stage wires are estimated, routed ones extracted.
The SRAM views are typical only, so every figure that touches an SRAM is an
estimate. Overflow is the global router's count of tracks over capacity, and
DRC the detailed router's violations.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Record
   * - lane-synth-rays
     - rcu_lane
     - synthesis, RAYS 6, 7 and 8
     - not judged (ideal clocks)
     -
     -
     -
     -
     - 41,071 / 43,811 / 45,761
     - :doc:`lane_synth_rays`
   * - lane-place-1
     - rcu_lane
     - placement and repair
     - +3.2
     - 0.0
     - +17.6
     - not routed
     - not routed
     - 50,244
     - :doc:`lane_place_1`
   * - top-place-1
     - trombone_rcu
     - placement and repair
     - +5.0
     - 0.0
     - +20.6
     - not routed
     - not routed
     - 59,044
     - :doc:`top_place_1`
   * - top-trunk-1
     - trombone_rcu
     - clock trunk trial on the placed top
     - insertion 417 to 475 at the lane pins
     -
     -
     -
     -
     -
     - :doc:`top_trunk_1`
   * - mutants-1
     - both
     - mutants of the RTL
     - rcu_lane 25 of 30, trombone_rcu 25 of 30 caught (bar 26)
     -
     -
     -
     -
     -
     - :doc:`mutants_1`
   * - lane-route-1
     - rcu_lane
     - routed, GDS, whole sign-off run
     - -1.0 (sign-off), after the port data change
     - -1.5 (sign-off)
     - -1.8 (sign-off, FF)
     - 0
     - 0
     - 41,810 at synthesis
     - :doc:`lane_route_1`
   * - top-route-1
     - trombone_rcu
     - routed, GDS, six passes
     - -341.5, then -59.7 after the RTL changes
     - -2,952, then -15,602
     - +14.6 (flow's ECO, FF)
     - 2,456
     - 0
     - 36,490 at synthesis
     - :doc:`top_route_1`
   * - lane-signoff-3
     - rcu_lane
     - whole sign-off run, SIGNOFF OPEN (mutants)
     - +6.6
     - 0
     - +14.1 (FF)
     - not recorded
     - 0
     - 49,635 placed
     - :doc:`lane_signoff_3`
   * - top-route-2
     - trombone_rcu
     - routed, GDS, own checks; queue beside the L2 banks
     - -30.3 (flow's final report)
     - -210
     - +15.2 (flow's ECO, FF)
     - 6,846
     - 0
     - 36,490 at synthesis
     - :doc:`top_route_2`
   * - top-route-3
     - trombone_rcu
     - routed, GDS, own checks; M8 at 25 um
     - -20.5 (flow's final report)
     - -116
     - +14.1 (flow's ECO, FF)
     - 6,928
     - 0
     - 36,490 at synthesis
     - :doc:`top_route_2`
   * - top-route-4
     - trombone_rcu
     - routed, GDS, own checks, whole sign-off run; M8 and M9 widened
     - +15.3 (flow's ECO)
     - 0
     - +14.7 (flow's ECO, FF)
     - 6,645
     - 0
     - 36,490 at synthesis
     - :doc:`top_signoff_1`
   * - lane-route-2
     - rcu_lane
     - routed, GDS; slot indices kept in range
     - +9.7 (flow's ECO)
     - 0
     - +14.1 (flow's ECO)
     - 2
     - 0
     - 41,074 at synthesis
     - :doc:`lane_route_2`
   * - top-clock-1
     - trombone_rcu
     - eight routed trials of the register tree by region
     - -15.7 to +31.9 (flow's ECO)
     -
     -
     - 2,400 to 6,300
     - 0
     -
     - :doc:`top_clock_1`
   * - top-ir-1
     - trombone_rcu
     - drop by segment, sign-off's analysis repeated by hand
     -
     -
     -
     -
     -
     -
     - :doc:`top_ir_1`
   * - top-route-5
     - trombone_rcu
     - routed, GDS, ``--only clocks,slack``; regions, street 30 um
     - +10.0 (flow's ECO)
     - 0
     - +7.1 (flow's ECO)
     - 4,213
     - 0
     -
     - :doc:`top_clock_1`
   * - top-route-6
     - trombone_rcu
     - routed, GDS; on lane-route-2, balance to 505 ps
     - +7.6 (flow's ECO)
     - 0
     - +15.3 (flow's ECO)
     - 2,455
     - 0
     - 97,565 routed, fill aside
     - :doc:`top_route_6`, :doc:`top_cells_1`
   * - lane-signoff-4
     - rcu_lane
     - whole sign-off run, then ``--only`` runs on the final layout
     - +12.8 (sign-off)
     - 0
     - +12.3 (sign-off, FF)
     - 2
     - 0
     - 41,064 at synthesis
     - :doc:`lane_signoff_4`
   * - top-signoff-2
     - trombone_rcu
     - whole sign-off run on top-route-6
     - +0.016 (sign-off)
     - 0
     - +14.4 (sign-off)
     - 2,455
     - 0
     - 97,565 routed
     - :doc:`top_signoff_2`
   * - workload-2
     - trombone_rcu
     - testbench workload with the lane monitor
     -
     -
     -
     -
     -
     -
     - :doc:`workload_2`
   * - lane-signoff-5
     - rcu_lane
     - whole sign-off run on lane-route-2
     - +12.75 (sign-off)
     - 0
     - +12.27 (sign-off)
     - 2
     - 0
     - 41,064 at synthesis
     - :doc:`lane_signoff_5`
   * - top-route-7
     - trombone_rcu
     - routed, GDS; hold trim on the input ports, synchronizer clocked one
       tree level up
     - +6.75 (sign-off ``--only``), +7.2 (own flat timing)
     - 0
     - +3.16 (sign-off ``--only``, FF)
     - 2,455
     - 0
     - 96,273 routed, fill aside
     - :doc:`top_route_7`
   * - release-1.0
     - rcu_lane
     - ``make signoff`` with the release bars, clean checkout of 1e015ef
     - +12.75 (sign-off)
     - 0
     - +12.27 (sign-off)
     - 2
     - 0
     - 41,064 at synthesis
     - :doc:`release_1_0`
   * - release-1.0
     - trombone_rcu
     - ``make signoff`` with the release bars, clean checkout of 1e015ef
     - +6.75 (sign-off)
     - 0
     - +3.16 (sign-off, FF)
     - 2,455
     - 0
     - 96,273 routed, fill aside
     - :doc:`release_1_0`
   * - top-ir-2
     - trombone_rcu
     - grid trials by sign-off's drop script on top-route-7, then ``--only ir`` on top-route-8
     - drop 1.41% on each rail (sign-off)
     -
     -
     -
     -
     -
     - :doc:`top_ir_2`
   * - top-route-8
     - trombone_rcu
     - routed, GDS; the grid of top-ir-2
     - +10.9 (own flat timing); clk_core insertion 612.3, skew 107.8
     - 0
     - +14.5 (own flat timing, FF)
     - 2,120
     - 0
     - not counted
     - :doc:`top_route_8`
   * - top-route-9
     - trombone_rcu
     - routed, GDS; far registers of a clock-gate region regrouped
     - +31.7 (sign-off ``--only``), +13.6 (own flat timing); clk_core insertion 581.3, skew 77.4
     - 0
     - +15.3 (sign-off ``--only``, FF), +14.5 (own flat timing, FF)
     - 2,319
     - 0
     - 81,250 routed, fill aside
     - :doc:`top_route_8`
   * - top-ir-3
     - trombone_rcu
     - drop with both levels flat at sign-off's powers, release-1.0 layouts
     -
     -
     -
     -
     -
     -
     - :doc:`top_ir_3`
   * - mutants-2
     - both
     - mutants of the RTL with the SRAMs as macro models
     - trombone_rcu 27 of 30, rcu_lane 26 of 30 caught (bar 26)
     -
     -
     -
     -
     -
     - :doc:`mutants_2`
   * - release-1.1
     - rcu_lane
     - ``make signoff`` with the release bars, fresh clone of 79ee442, from synthesis
     - +12.75 (sign-off)
     - 0
     - +12.27 (sign-off)
     - 2
     - 0
     - 41,064 at synthesis
     - :doc:`release_1_1`
   * - release-1.1
     - trombone_rcu
     - ``make signoff`` with the release bars, fresh clone of 79ee442, from synthesis; SIGNOFF PASS at both levels
     - +31.71 (sign-off)
     - 0
     - +15.25 (sign-off, FF)
     - 2,319
     - 0
     - 81,250 routed, fill aside
     - :doc:`release_1_1`
   * - top-cells-2
     - trombone_rcu
     - count of top-route-9 (release 1.1) by class, endpoint, net, row, register and gate
     -
     -
     -
     - 2,319
     -
     - 81,243 placed (sign-off's count, taps aside)
     - :doc:`top_cells_2`
   * - top-route-10
     - trombone_rcu
     - routed with the ECO, runs A to I; run I goes on
     - +24.8 (flow's ECO), +36.5 (sign-off)
     - 0
     - +14.5 (flow's ECO), +14.6 (sign-off)
     - 1,775
     - 0
     - 54,437 placed, 3,690 of them hold buffers
     - :doc:`top_route_10`
   * - release-1.2
     - rcu_lane
     - ``make signoff`` with the release bars, fresh clone of d1e2445, from synthesis
     - +12.75 (sign-off)
     - 0
     - +12.27 (sign-off)
     - 2
     - 0
     - 41,064 at synthesis
     - :doc:`release_1_2`
   * - release-1.2
     - trombone_rcu
     - ``make signoff`` with the release bars, fresh clone of d1e2445, from synthesis; SIGNOFF PASS at both levels
     - +36.55 (sign-off)
     - 0
     - +14.60 (sign-off, FF)
     - 1,775
     - 0
     - 54,437 placed (sign-off's count)
     - :doc:`release_1_2`
   * - mutants-3 (m3-a, m3-b)
     - both
     - mutants and coverage of the RTL after the idle check and the tests for the default draw's survivors
     - trombone_rcu 29 of 30 (20 of 20 control), rcu_lane 28 of 30 (18 of 20 control), default draw; coverage 100% at both levels
     -
     -
     -
     -
     -
     - :doc:`mutants_3`
   * - mutants-3 (s2-a to s2-c)
     - both
     - sign-off's mutants with ``--seed 2``, before and after the tests written for that draw
     - trombone_rcu 23 of 30 in s2-a, 26 of 30 in s2-c; rcu_lane 26 of 30 in s2-a, 29 of 30 in s2-c
     -
     -
     -
     -
     -
     - :doc:`mutants_3`
   * - release-1.3
     - rcu_lane
     - ``make signoff`` with the release bars, fresh clone of 00baf3c, from synthesis; final DEF the same as release 1.2's
     - +12.75 (sign-off)
     - 0
     - +12.27 (sign-off)
     - 2
     - 0
     - 41,064 at synthesis
     - :doc:`release_1_3`
   * - release-1.3
     - trombone_rcu
     - ``make signoff`` with the release bars, fresh clone of 00baf3c, from synthesis; SIGNOFF PASS at both levels; final DEF the same as release 1.2's
     - +36.55 (sign-off)
     - 0
     - +14.60 (sign-off, FF)
     - 1,775
     - 0
     - 54,437 placed (sign-off's count)
     - :doc:`release_1_3`
   * - eco1-bench
     - trombone_rcu
     - the ECO's patched bench with the BIST pin edge swept across the end of a run, on release 1.3's RTL and on the patched RTL
     - release 1.3 fails at offset +0 after a pin run and at +1; the patched RTL passes all nine offsets
     -
     -
     -
     -
     -
     - :doc:`eco1_bench`
   * - eco1-equiv-1 to -10
     - trombone_rcu
     - equivalence of a routed top with its RTL, on release 1.3 and then on the ECO build
     - release 1.3 and the ECO's routed top proved equal to their RTL once the clock gate copies are merged; the released netlist fails against the patched RTL
     -
     -
     -
     -
     -
     - :doc:`eco1_equivalence`
   * - eco1-layout
     - trombone_rcu
     - functional ECO 1 on release 1.3's routed top: 13 cells added, 3 removed, none moved
     - +24.8 (flow, unchanged); a copy of the ready register's whole cone missed by 481
     - 0
     - +14.5 (flow)
     - not rerouted globally
     - 0
     - 54,447 placed (sign-off's count)
     - :doc:`eco1_layout`
   * - eco1-signoff-1, -2
     - trombone_rcu_eco1
     - whole sign-off of the ECO's development build with ``--record``, then levels and power again with release 1.3's lane report
     - +36.56 (sign-off)
     - 0
     - +14.57 (sign-off, FF)
     - release 1.3's
     - 0
     - 54,447 placed (sign-off's count)
     - :doc:`eco1_layout`
   * - release-1.4
     - trombone_rcu_eco1
     - ``make signoff`` with the release bars, fresh clone of f256eba: release 1.3 rebuilt (both DEFs the same), the lane and release 1.3's top SIGNOFF PASS, ECO 1 built on the rebuilt top and SIGNOFF PASS
     - +36.56 (sign-off)
     - 0
     - +14.57 (sign-off, FF)
     - release 1.3's
     - 0
     - 54,447 placed (sign-off's count)
     - :doc:`release_1_4`
   * - lane-route-3
     - rcu_lane
     - final, with the round-up to the step mended; whole sign-off of the development build, then again with ``--record``
     - +5.81 (sign-off)
     - 0
     - +14.20 (sign-off, FF)
     - 0
     - 0
     - 49,157 placed (sign-off's count)
     - :doc:`lane_route_3`
   * - top-route-11
     - trombone_rcu
     - final, on the 50 um bump array and with ECO 1's fix in the RTL; a second build keeps the lane gates under their pins
     - +24.0 (flow's extraction)
     - 0
     - +13.0 (flow's extraction)
     - 1,896
     - 0
     - 54,854 placed (sign-off's count)
     - :doc:`top_route_11`
   * - top-ir-4
     - trombone_rcu
     - drop of top-route-11's layout on five placings of the array's rows
     - unchanged
     - 0
     - unchanged
     - unchanged
     - 0
     - unchanged
     - :doc:`top_ir_4`
   * - release-1.5
     - both
     - ``make signoff`` with ``--record``, fresh clone of 9f52753: both levels from synthesis, SIGNOFF PASS for each, every own check passed
     - lane +5.81, top +66.15 (sign-off)
     - 0
     - lane +14.20, top +8.31 (sign-off, FF)
     - 1,539 (recorded as 1,896 at first, see top-cells-3)
     - 0
     - lane 49,157, top 54,854 placed (sign-off's count)
     - :doc:`release_1_5`
   * - top-cells-3
     - trombone_rcu
     - count of release-1.5's top: overflow by place, repair buffers by net class and stage
     -
     -
     -
     - 1,539
     -
     - 12,601 repair buffers, 11,142 of them after global placement
     - :doc:`top_cells_3`
