top-route-6: the port street and the global route overflow
==========================================================

top-route-4 reached detailed routing with 6,645 tracks of global route
overflow, though the router then finished with no violation. The congestion
report put all of it on the horizontal layers (M2 1,600, M4 2,005, M6 3,032)
and nearly all of it between x = 250 and 450 um and y = 100 and 130 um: the
port street under the two middle lanes, above the L2 banks and the ray
queue. Every lane's ports, the crossbar's 256-bit responses to all four
lanes and the dispatch data from the queue to the registers beside each lane
run east and west there. Over the SRAMs only M6 runs east and west, and the
street was 20 um high.

The street is now 30 um high (``flow/trombone_rcu/macro_place.tcl``), and the
SRAMs stand 10 um lower. A 40 um street was tried as well; it overflowed
more, since the refill logic south of the SRAMs then crowded their sides.

.. list-table::
   :header-rows: 1

   * - Run
     - Street (um)
     - Overflow (tracks)
     - Tightest area
   * - top-route-4
     - 20
     - 6,645
     - 110% at (433, 107)
   * - street trial
     - 40
     - 5,188
     - not read
   * - top-route-6
     - 30
     - 2,455 (M2 546, M4 1,331, M6 577)
     - 110% at (426, 128)

top-route-6 routed with no violation (``5_route_drc.rpt`` and the ECO's
report both empty). The rest of the overflow still sits in the street, at x =
250 to 300 um (the queue's head going east and west) and 400 to 450 um (the
crossbar's responses to the east lanes), at most two tracks on any edge. It
stays open: the next step would be the queue's output buffer and the
crossbar's response registers split per lane and placed under each lane,
which changes the RTL.
