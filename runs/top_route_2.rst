top-route-2 and top-route-3: the routed top and its own checks
=================================================================

top-route-2 is the top with the RTL changes of top-route-1 and the ray queue
west of the L2 banks. top-route-3 adds M8 straps at half the pitch. Both
routed with no router violation, and the project's own checks ran on each
(``make check-...`` on the final netlists, SPEF and DEF of both levels).

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-2
     - top-route-3
   * - WNS and TNS at SS, flow's final report (ps)
     - -30.3, -210
     - -20.5, -116
   * - hold WNS after the ECO (ps)
     - +15.2
     - +14.1
   * - global route overflow, router violations
     - 6,846, 0
     - 6,928, 0
   * - SLVT share, both levels
     - 10.8%
     - 10.8%
   * - ``clk_core`` insertion, worst register
     - 742 ps
     - 738 ps
   * - skew over both levels
     - 305 ps
     - 307 ps
   * - idle and one-lane power, share of full load
     - 5.53%, 41.81%
     - 5.58%, 41.27%
   * - drop from the bumps to a lane cell, VDD and VSS
     - 2.24%, 5.41%
     - 1.74%, 3.44%
   * - scan shift, BIST on the netlists, four-state
     - pass, pass, pass
     - pass, pass, pass

Timing
------

The misses left at the flow's final report of top-route-2 were all near 30 ps
and fewer than 20 endpoints: lane clock gate enables from the L2 and crossbar
state, crossbar responses to the far lanes, and the L2 BIST engine into the
bank pins::

      1    -30.3 u_l2.rsp_valid_q[*] -> u_lane0_gate.u_icg
      1    -19.2 u_xbar.rsp_error_q[*] -> u_lane0/l2_rsp_error
      1    -12.6 u_bist.u_march_l2.running -> u_l2.u_bank0.u_macro/addr_in[*]

Clock insertion and skew
------------------------

The lanes' registers meet the insertion limit through both levels, at 522 to
569 ps. The top's own registers do not, and they set the skew. By group, at
SS with derates (top-route-3)::

    group                 registers   earliest  latest (ps)
    ungated registers            1,737   431.6   559.8
    u_hit_merge                  1,312   592.8   598.6
    u_queue                        474   596.7   602.9
    u_l2                         3,332   674.8   692.8
    u_xbar                       1,820   675.3   698.9
    lane_cfg_* (volume copies)     496   698.3   738.4

Every gated group sits 150 to 300 ps behind the ungated registers: the tap's
tree reaches the top's clock gates at about the time it reaches the ungated
registers, and each gate then drives a tree of its own over a wide area. The
volume copies stand beside all four lanes behind one gate, and the crossbar's
lane-side registers share the L2's gate across the die. The insertion and
skew stay open. The next attempt is a tap of its own for the top's clock
gates, so that their trees start earlier, a gate for each group of copies
beside its lane, and a delay on the ungated registers' tap to meet the
lanes' sinks.

Static drop
-----------

In top-route-2 the lane row crossed three VDD M8 straps and two VSS ones, and
the VSS drop at the lanes' pins was three times VDD's. With M8 at 25 um in
top-route-3 both rails cross it five times, and VSS fell from 5.41% to 3.44%.
The project's check models each bump as a 16 um pad on its M9 strap. It
still misses on VSS, and sign-off's own run on top-route-3 (top-signoff-1)
read far more drop, since it counts each lane at its own run's power, SRAM
Liberty power included, and feeds each bump at one point of a 1.6 um strap.
The next layout widens M9 to 4 um and M8 to 2 um, and sign-off's feed points
follow the 16 um pads.
