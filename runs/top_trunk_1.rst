top-trunk-1: clock trunk trial
==============================

The trial (``make trunk-trombone_rcu``) needs the lane's views taken after its
clock tree, so that the lane clock pin carries the tree's load. On the placed
top, the trunk was built by hand from the ``clk_core`` pin at the
southwest corner: BUFx16f buffers about every 200 um north to the port street
and east to the middle of the lane row, then an H whose arms end at the four
lane clock gates. The trunk nets carry a rule of double width and spacing on M6
and M7, and clock wires were estimated on those layers. The top's own 1,050
registers hang on a tap at the middle of the H.

.. list-table::
   :header-rows: 1

   * - Point
     - Insertion at SS
   * - lane gate clock pins
     - 366 to 415 ps
   * - lane clock pins
     - 417 to 475 ps
   * - top registers (tree of 56 buffers)
     - 220 to 227 ps below the tap

The plan allows 330 ps from the port to a lane's clock pin, so the trunk is
87 to 145 ps over. The lane's own tree (lane-place-1) adds 277 to 294 ps
against its 235 ps share, so the path through both levels reaches about 700 to
770 ps against the specification's 595 ps. The spread
of 56 ps between rise and fall and between lanes comes from the gate and the
last arm.

The wire is longer than planned because the lane outline grew: each lane pin
is about 790 um of wire from the corner, not 700. The next trial must cut the
stage count (larger drivers on M7 with fewer buffers, the gate placed at the
lane pin with a short last arm) and take the lane's own insertion below 235 ps.
This case stays open.

The trial script later became the hook that builds the trunk ahead of the
tree builder in the top's flow (top-route-1), and its make target is gone.
