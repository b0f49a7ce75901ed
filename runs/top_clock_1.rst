top-clock-1: the top's register tree by region
==============================================

On top-route-4 the lanes' registers were clocked at 522 to 569 ps, but the
top's own registers behind its clock gates reached 717 ps, and the top's
registers spread over 308 ps. Sign-off's port skew failed for the same
reason (170 ps against 47 ps on ``clk_core``, 129 ps against 50 ps on
``clk_noc``). Each of the top's five ``clk_core`` gates drove one tree of its
own over a wide area, and it was clocked from the same tap as the ungated
registers, so every gated group started where the ungated registers ended.

Changes
-------

The clock hook (``flow/trombone_rcu/clock_trunk.tcl``) now builds the top's
register tree as a structure:

- Each top clock gate is cloned by region. Its registers are split in halves
  along the longer side until a region holds at most 200 registers within
  60 um, and never fewer than 30. Each copy stands at the middle of its
  registers and shares the enables. The volume copies get two gates beside
  each lane, and the crossbar's lane-side registers gates of their own.
- The 67 gates hang on a tap of their own, one buffer beside the middle
  buffer of the trunk, whose tree the tree builder balances.
- The ungated registers and the reset synchronizers hang on a tap five
  buffers deep under the middle, which brings them to the lanes' sinks.
- ``clk_noc``'s ungated registers (reset synchronizers, FIFO far sides) hang
  on a tap six buffers deep, which matches the refill gate and its tree.

The routed ECO (``flow/trombone_rcu/clock_balance.tcl``, sourced by
``flow/eco.tcl``) then measures each region's earliest register on the
extracted tree and puts buffers of about 17 ps in front of each gate whose
region starts before 520 ps, since the gates' tap and the regions' trees come
out up to 60 ps apart once routed.

Runs
----

Each row is a run of the top from the floorplan to the routed ECO, measured
by ``make check-clock-insertion`` (late arrival at SS with the SDC's derates,
both levels flat). The first rows used the lane of lane-route-1; the last is
the main build with the lane of lane-route-2.

.. list-table::
   :header-rows: 1

   * - Step
     - Insertion (ps)
     - Skew (ps)
     - Setup after the ECO (ps)
     - What decided the next step
   * - top-route-4
     - 717
     - 308
     - +15.3
     - gated groups 150 to 300 ps after the ungated registers
   * - regions of 300 within 100 um, gate tap one deep
     - 554
     - 116
     - +30.9
     - regions of 5 to 20 registers at 438 ps, their trees being short
   * - at least 100 a region, gate tap two deep
     - 617
     - 106
     - +31.9
     - merged regions up to 166 um wide, with trees of 120 ps
   * - 200 within 60 um, at least 30, lanes on one pitch
     - 618
     - 112
     - not read
     - within one region the tree builder spread arrivals over 50 ps
   * - 160 within 40 um, at least 20
     - 658
     - 156
     - -15.7
     - 83 L2 regions made the gates' own tree deeper
   * - 200 within 60 um, routed balance to 520 ps
     - 601
     - 96
     - +12.8
     - the gates' tap one buffer too late
   * - gates' tap beside the middle buffer
     - 578
     - 70
     - -5.5
     - a lane port path near miss, and a street overflow of 6,300
   * - port street of 30 um
     - 586
     - 102
     - +15.0
     - ungated registers from 484 ps
   * - ungated tap five deep (top-route-5)
     - 577.5
     - 82.3
     - +10.0
     - the lane's port buffers restored (lane-route-2)
   * - the same on lane-route-2
     - 593.3
     - 77.8
     - -2.1
     - a region delayed to 520 ps launched too late into a lane gate's enable
   * - balance to 505 ps (top-route-6)
     - 577.1
     - 76.0
     - +7.6
     -

In top-route-6 the top's registers are clocked at 501 to 577 ps::

    clock insertion:   trombone_rcu     9314 pins, min  501.2 ps, max  577.1 ps, mean  518.1 ps, skew  76.0 ps
    clock insertion: clk_core insertion 577.1 ps (limit 595), skew 76.0 ps (limit 100)

The routed balance put 255 buffers in front of 63 of the gates. Sign-off's
port skew (``--only clocks,slack`` on top-route-5) passed in every mode and
corner, where top-route-4 failed twelve items::

    PASS  slack        54 of 54 items passed, 610 s
    FAIL  clocks       24 of 36 items passed, 1659 s
            fail pending/port_skew/func/SS/clk_core: nothing fails under the pending row ...

The twelve failures are the pending rows of port skew, under which nothing
failed any more, so the rows were taken out.

The lane on one pitch, the port street and the routed balance move the
result by up to 16 ps from one run to the next, as the last three rows show.

What is left
------------

The tree builder still spreads one region's registers over up to 50 ps
where it places its buffers around the SRAMs and in the crossbar channel.
The balance step only delays early regions, so a late region sets the
insertion. The window has 17 ps of room to the insertion limit and 18 ps to
the skew limit.
