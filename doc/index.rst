Trombone-RCU
============

Trombone-RCU is the octree TSDF raycast cluster of the SLAM mapping
accelerator, in ASAP7 at 1.0625 GHz. Four hardened ray lanes walk rays through
a sparse octree and sample its distance bricks, and the top holds the ray
queue, the dispatcher, a 16 KB node and brick L2 with its AXI4 refill port,
the lane-to-bank crossbar and the hit merge.

.. list-table::
   :header-rows: 1

   * - Document
     - Contents
   * - Trombone-RCU interface
     - ports, packet and record formats, the ray walk, ordering, lane
       packing, resets and BIST as seen at the ports
   * - Trombone-RCU implementation plan
     - levels, clocks, resets and clock gating, the units of both levels,
       sizes, floorplan, clocking, timing budgets, power and test
   * - Trombone-RCU design review
     - the cases that broke the plan, their fixes and the runs that cover them
   * - Trombone-RCU integration notes
     - views, placement on the chip, clocks, resets, test access and power
   * - Trombone-RCU power report
     - power of the routed netlists under the three workloads, and the
       static drop of both levels, for hand-off

.. toctree::
   :maxdepth: 1

   interface
   plan
   design_review
   integration
   power_report
