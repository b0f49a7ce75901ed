lane-place-1: first placement of the lane
=========================================

The lane (RAYS = 7) was taken through floorplan, power grid, scan flop swap,
global placement, detailed placement and timing repair at the SS corner, with
the outline of the plan (core 180.8 x 120.4 um), SRAMs along the north edge and
every port on the south edge.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup WNS / TNS
     - +1.1 ps / 0.0 ps
   * - hold WNS
     - +17.3 ps
   * - cells after repair
     - 50,268
   * - SLVT / LVT / RVT
     - 8.9% / 27.9% / 63.2%
   * - scan flops
     - 8,585 in two chains of 4,293 and 4,292

The worst path before repair ran from the ``l2_rsp_valid`` port register into
the 256-bit response data register, whose enable fans out to every bit. Repair
buffered that enable and met timing. The SLVT share is well below the
specification's 35%.

Not run: clock tree, routing and sign-off, so the figures rest on estimated
wires and ideal clocks.
