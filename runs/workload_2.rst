workload-2: what the issue rate leaves out
==========================================

The sustained workload run of the testbench (600 rays over four lanes,
cross-brick gathers and refills) prints ``issue_pct``, the share of cycles
with seven ready rays in which a lane issued, and ``lane_issue_pct``, the
share of all lane cycles in which a lane issued. A lane monitor, compiled
only by ``make bench-monitor`` and absent from sign-off's and the netlist
runs, also counts point descents and the cycles that a ray waits for room in
the brick directory. The run below is ``make bench-monitor`` in the
simulator on the RTL of lane-route-2; its timing differs a little from
sign-off's run of the same test, which read ``lane_issue_pct`` 83.67.

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane 0
     - Lane 1
     - Lane 2
     - Lane 3
     - All
   * - point descents per sample
     - 0.055
     - 0.053
     - 0.059
     - 0.050
     - 0.054
   * - cycles waiting for directory room
     - 0
     - 0
     - 0
     - 0
     - 0 of 103,312
   * - ``issue_pct``
     -
     -
     -
     -
     - 100.00
   * - ``lane_issue_pct``
     -
     -
     -
     -
     - 83.58

The 1,382 point descents took 11,600 issue cycles (11.2% of the lane
cycles). They count as issued steps, so they use issue slots without lowering
either figure. No ray waited for directory room in the workload. The full
directory phase of the directory run, which holds each directory at eight
free entries or fewer, shows the room waits (4, 20, 14 and 2 lane cycles).

The directory's extra work is therefore not the main loss in
``lane_issue_pct``. The 16.4% of lane cycles without an issue are cycles in
which fewer than seven rays were ready (lane 0 had seven ready rays in 7,260
of 21,641 cycles of sign-off's run). Those cycles were not broken down by
cause further. The directory is unchanged.
