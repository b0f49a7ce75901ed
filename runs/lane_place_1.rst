lane-place-1: first placement of the lane
=========================================

The lane (RAYS = 7) was taken through floorplan, power grid, scan flop swap,
global placement, scan stitching, detailed placement and timing repair at the
SS corner by ``make lane``, with the outline of the plan (die 183.0 x 122.6 um),
SRAMs along the north edge and every port on the south edge. A clock tree was
then built (``make cts-rcu_lane``) only to give the top a real clock-pin load.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup WNS / TNS
     - +3.2 ps / 0.0 ps
   * - hold WNS
     - +17.6 ps
   * - utilization
     - 53.1%
   * - cells after repair
     - 50,244
   * - SLVT / LVT / RVT
     - 8.8% / 27.6% / 63.6%
   * - scan flops
     - 8,641 in two chains of 4,321 and 4,320
   * - clock tree insertion (stock tree builder)
     - 277 to 294 ps, skew 17 ps

The worst path runs from the ``l2_rsp_valid`` input, through the load enable of
all 256 ``l2_rsp_data_q`` flops, to their D pins: 740 ps of input budget, then a
buffer tree of fanout 256, arriving at 866 ps against 869 ps required. It meets,
but by only 3 ps. ``ray_data_q``, loaded on ``ray_valid``, is the same pattern at
+10.8 ps. Capturing the port data every cycle without the enable removes both,
and is the first RTL change if routing loses slack.

The SLVT share is well below the specification's 35%. The lane's clock tree is
42 to 59 ps over its 235 ps share (see top-trunk-1).

Not run: routing and sign-off, so the figures rest on estimated wires and, for
slack, ideal clocks.
