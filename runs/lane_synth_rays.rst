lane-synth-rays: ray count of the lane
======================================

The lane was synthesized at the SS corner with RAYS set to 6, 7 and 8, from the
same RTL, with the registers kept and the LVT, RVT and SLVT libraries given.
Counts are of the synthesized netlist, before scan, placement and repair.

.. list-table::
   :header-rows: 1

   * - RAYS
     - Cells
     - Registers
     - Cell area (um2)
   * - 6
     - 41,071
     - 8,130
     - 10,186
   * - 7
     - 43,811
     - 8,641
     - 10,485
   * - 8
     - 45,761
     - 9,154
     - 10,802

Each ray slot costs about 2,000 cells (its state in flops, its clock gate and
its share of the issue and write-back muxes). The rest is the ring, the brick
directory, the sampler (about 7,400 cells) and the port registers, and does not
shrink with RAYS. So no count in the allowed range of 6 to 12 comes near the
estimate of 26,000 cells, and the lane is about 1.7 times the estimate.

RAYS = 6 is the nearest to the estimate, but six rays can never give seven
ready rays. The lane would then lose the one step or sample a cycle that the
specification asks for from seven rays up, and the sustained-rate goal, which
is taken over cycles with seven ready rays, would have no cycle to count.
RAYS = 7 is the smallest count that keeps both, and is the one chosen. The
stack stays the 64 x 64 macro.

The locked ceiling for the lane is 52,000 cells, and sign-off allows the
synthesized netlist 1.5 times that, so 43,811 passes the size check. Over the
estimate, the outline grows with it (see the plan, Sizes).
