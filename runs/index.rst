Runs
====

Each row is a run that decided something. Slack is at the SS corner with scan
flops, clock gates, 5% OCV (10% on the SRAMs) and the specification's
uncertainty in. Placement-stage wires are estimated, and the SRAM views are
typical only, so every figure below is an estimate. Routing has not been run,
so overflow and DRC counts do not exist yet.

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
