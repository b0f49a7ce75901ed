top-ir-1: the top's static drop by segment
==========================================

Sign-off read 5.01% on VDD and 5.84% on VSS at the top (top-signoff-1 and an
``--only ir`` run on top-route-4), against the top's share of 1.6%. It loads
each lane at its own run's power (about 64 mW, the SRAM models' power
included) and feeds each rail at three points of every 16 um bump on the M9
straps.

Where the drop sits
-------------------

The sign-off run's ``ir/VDD.current.csv`` shows each lane's current entering
at one node of each of its 23 M6 supply straps, at the lane's centre line,
and flowing along those 0.288 um straps to the top's M7 crossings. To read
the drop by segment, the run's own analysis was repeated by hand on the same
database with one group of layers at a resistance near zero each time. The
figures do not add up, since the current shares out again each time.

.. list-table::
   :header-rows: 1

   * - Segment set to zero
     - VDD drop, top-route-4 (%)
     - VDD drop, M7 on the lanes' centre lines (%)
   * - none
     - 5.01
     - 4.84
   * - M1 to M5 and their vias
     - 4.97
     - not run
   * - the lanes' M6 straps (M1 to M6 and vias up to V5 on top-route-4)
     - 0.96
     - 0.96
   * - V6
     - 4.72
     - 4.48
   * - M7
     - 3.16
     - 2.55
   * - V7 (V7 and V8 on top-route-4)
     - 4.70
     - 4.71
   * - M8
     - 3.66
     - 2.68
   * - V8
     - not run
     - 4.62
   * - M9
     - 4.05
     - 3.89

Four fifths of the drop is in the lanes' M6 straps between the node where
sign-off loads them and the M7 crossings. Everything from the bumps down to
M7 together takes under 1%.

Attempts
--------

1. M7 straps on the lanes' centre lines (in the layout). The lanes now stand
   on one pitch of 193.536 um, the M7 pitch is an eighteenth of it
   (10.752 um), and a VSS and a VDD strap stand 0.544 um either
   side of each lane's centre line (``flow/trombone_rcu/pdn.tcl``). VDD fell
   from 5.01% to 4.84% and VSS from 5.84% to 5.16% (top-route-5).
2. VSS straps of the lane ending 1.088 um short on the east side, so that
   their middle lies under the top's VSS strap. This was read with an
   altered copy of the lane's abstract only: VSS fell to 4.93%, since the
   current still has to spread along the straps from that one column.
3. Wider lane M6 straps, also read with altered copies of the abstract:
   0.576 um gave 3.67% on VDD, and 1.152 um gave 2.73%. At that width the
   supply would take 43% of the lane's M6, its top routing layer, and the
   drop would still be 1.7 times the top's share.

None reaches 1.6%, so the item stays open in ``signoff/pending`` with its
best figure. The cause is that sign-off loads a whole lane at one column of
each supply strap. The project's own check (``make check-ir-drop``) spreads
each lane's current over the lane's own cells, with both levels' grids flat,
and reads 1.35% on VDD and 1.47% on VSS from the bumps to a lane cell at
1.25 times full load on top-route-4, once its VSS bumps were put on the
straps (the bump table).
