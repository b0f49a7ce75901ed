top-route-8 and top-route-9: the new grid routed, a clock region mended, the hold trim judged as sign-off judges
================================================================================================================

Both runs rebuilt the top from its floorplan with the grid of top-ir-2, on
the lane of lane-route-2. Synthesis was unchanged.

top-route-8
-----------

The grid changed the placement, since the router's global placement reads
the M7 straps as blockages, and the clock tree came out otherwise. The
timing ECO ended at +46.2 ps of setup and +15.6 ps of hold in the flow's
view, and flat timing passed (+10.9 ps setup at SS, +14.5 ps hold at FF).
The project's insertion check failed::

    clock insertion:   trombone_rcu     9314 pins, min  504.5 ps, max  612.3 ps, mean  519.7 ps, skew 107.8 ps
    clock insertion: FAIL insertion 612.3 ps at u_l2.fill_data_q[1][230]$_DFFE_PP_/CLK, over 595 ps

All 39 late registers hang on one region of the L2's clock gate. The trunk
splits each gate into regions of at most 200 registers within 60 um, but a
region too small to split again (under twice 30 registers) keeps whatever it
holds. This one held 39 registers near (307, 33) um and six far off, at
(300, 112) and (330, 18) um, and the tree builder ran its first buffer 75 um
north before coming back, six levels and 142 ps after the gate, against 60
to 80 ps for the other regions. Sign-off's ``ir`` check passed on this
layout (top-ir-2).

top-route-9
-----------

``flow/trombone_rcu/clock_trunk.tcl`` now moves each register that lies over
half a span from its region's middle to the region of the same gate whose
middle is nearest. The L2 gate then had 44 regions as before, with no tree
deeper than its neighbours'.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-7
     - top-route-8
     - top-route-9
   * - clk_core insertion, flat, SS (ps)
     - 577.1
     - 612.3
     - 581.3
   * - skew over both levels (ps)
     - 76.0
     - 107.8
     - 77.4
   * - flat setup at SS (ps)
     - +7.2
     - +10.9
     - +13.6
   * - flat hold at FF (ps)
     - +14.5
     - +14.5
     - +14.5
   * - ECO end, setup and hold, flow's view (ps)
     - not recorded
     - +46.2, +15.6
     - +15.2, +15.5
   * - global-route overflow (tracks)
     - 2,455
     - 2,120
     - 2,319
   * - detailed-route violations
     - 0
     - 0
     - 0
   * - top cells, hold buffers, clock buffers
     - 96,273, 16,570, 1,037
     - not counted
     - 81,250, 14,278, 734

Hold trim
---------

The ECO's trim of surplus hold buffers on the ray inputs judged hold in its
own session, and sign-off read +3.16 ps on ``s_ray_tdata[200]`` at FF in
release-1.0, against the trim's margin of 25 ps. The reference register was
not the cause: in the ECO session the register nearest the fast corner's
mean arrival came 1.8 ps later than the one the SDC named. The cause was the
wire estimate. A removed buffer leaves a merged net without parasitics,
which is estimated at the platform's mean signal RC (32 ohm a um), while the
router puts these long port nets on M4 to M7. Rerunning top-route-7's ECO
with the new reference code alone, the trim read 57.0 ps on that port after
its removals, and the routed layout had 4.5 ps, each in the ECO's two-corner
view. The trim now estimates merged nets without wire resistance, which
never overstates their delay, and still grows a clock's margin where
sign-off's reference register comes earlier. In a session with the fast
corner alone and the project's SDC read after the SPEF, as sign-off times
it, the worst ray-input hold on top-route-9 is +31.1 ps, and the refill
inputs keep +17.2 ps (the refill data's hold buffers were not trimmed).

Global-route overflow
---------------------

Of the 2,319 tracks of top-route-9, 2,162 sit between y = 70 and 130 um and
x = 250 and 480 um, the middle of the port street under the lanes, where the
lanes' request and response buses meet the crossbar and the L2 (M4 1,299,
M6 558, M2 461 over the whole top). They are counted against the global
router's derated capacity, one track over on 1,221 of the 1,703 edges and
two on 366 (``reports/.../congestion.rpt``). The router's report ends with
``0 edges short of tracks``, the overflow being within what the layer
adjustments hold back, and detailed routing finishes with no violation.

Sign-off on top-route-9
-----------------------

``signoff run signoff/trombone_rcu.toml --only slack,clocks,electrical,sdc
--out build/signoff/top9_timing``::

    PASS  electrical   19 of 19 items passed, 430 s
    PASS  slack        54 of 54 items passed, 431 s
    PASS  clocks       24 of 24 items passed, 1012 s
    PASS  sdc          33 of 33 items passed, 1013 s
    figures: period_ns=0.94118 setup_slack_ns=0.031712 hold_slack_ns=0.015254

Setup is +31.7 ps and hold +15.3 ps, against +6.75 and +3.16 ps in
release-1.0, and port skew passes at every corner. The whole run on
top-route-9 is release-1.1.
