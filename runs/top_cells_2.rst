top-cells-2: where the top's cells and power go in release 1.1
==============================================================

This record counts the routed top of release 1.1 (top-route-9, the layout of
the release-1.1 run of ``make signoff``) before anything was changed. Every
change of the area and power work cites its tables. The counts come from
four scripts, each run on the release's own databases and activity:

* ``make cell-classes`` (``flow/cell_classes.tcl``), cells by class.
* ``make hold-census`` (``flow/hold_census.tcl``), each hold buffer by the
  endpoint that it serves, with the served endpoints timed with the buffers
  in and out, in function and shift mode at SS and FF, on wires estimated
  from the placement.
* ``make layout-census`` (``flow/layout_census.tcl``), repair buffers by net
  class, taps by row, and global-route overflow by place.
* ``make power-census`` (``checks/power/power_census.tcl``), the top's power
  at TT by cell class, register group, clock gate and clock-tree part, under
  the workloads of the power check.

Cells by class
--------------

.. list-table::
   :header-rows: 1

   * - Class
     - placed (3_place)
     - after the tree (4_cts)
     - global route (5_1_grt)
     - routed (6_final)
   * - synthesized logic
     - 28,347
     - 28,236
     - 28,228
     - 28,228
   * - clock gates of the RTL
     - 10
     - 10
     - 10
     - 10
   * - scan flops and lockup latches
     - 10,596
     - 10,596
     - 10,596
     - 10,596
   * - clock tree
     - 0
     - 794
     - 794
     - 889
   * - timing-repair buffers
     - 9,903
     - 9,800
     - 26,794
     - 26,794
   * - gates rebuilt by repair
     - 145
     - 290
     - 306
     - 306
   * - hold buffers
     - 0
     - 6,800
     - 14,374
     - 14,278
   * - taps and ties
     - 12,007
     - 12,007
     - 12,007
     - 12,007
   * - total
     - 61,008
     - 68,533
     - 93,109
     - 93,108

Sign-off's ``placed_cells`` (81,243) leaves out fill, decap and taps. It is
the total above less the 11,865 tap cells, which leaves 142 tie cells in it.
The 42,110 cells that the layout adds to the 39,133 of synthesis are
therefore repair buffers (26,794), hold buffers (14,278), clock cells and
rebuilt gates, not taps.

Hold buffers
------------

The table gives each class with the endpoints that its buffers serve, and
the hold slack of those endpoints at FF with every hold buffer taken out and
with them in (function mode; shift mode gives the same figures). Skew is the
capture clock less the launch clock, after reconvergence credit and with the
8 ps uncertainty.

.. list-table::
   :header-rows: 1

   * - Endpoint class
     - Buffers
     - Endpoints
     - Worst slack out / in at FF (ps)
     - Worst slack out at SS (ps)
     - Median skew / pin hold at FF (ps)
     - Set by
   * - lane inputs ``l2_rsp_``
     - 3,040
     - 496
     - -66.4 / 7.8
     - 5.9
     - 40.7 / 78.5
     - lane view's hold time
   * - lane inputs ``cfg_``
     - 3,068
     - 471
     - -73.9 / -7.5
     - -11.6
     - 36.2 / 80.7
     - lane view's hold time
   * - lane inputs ``ray_`` and others
     - 1,084
     - 559
     - -57.4 / 8.4
     - 20.3
     - -24.4 / 82.0
     - lane view's hold time
   * - SRAM inputs
     - 1,692
     - 381
     - -28.5 / 26.6
     - 19.3
     - 36.9 / 50.0
     - SRAM view's 50 ps hold
   * - scan neighbours (SI pins)
     - 3,923
     - 1,077
     - -75.1 / 18.3
     - -33.2
     - 24.1 / 5.0
     - skew
   * - between clock regions
     - 1,006
     - 257
     - -24.4 / 24.4
     - 31.5
     - 99.0 / 3.7
     - skew
   * - refill inputs ``m_refill_r*``
     - 307
     - 134
     - -31.8 / 15.5
     - -38.7
     - 34.4 / 4.3
     - skew to the port's reference
   * - ray input ports, same region, others
     - 158
     - 104
     - 1.8 / 43.1
     - 69.1
     - 8.0 / 3.9
     - none (surplus)

* Lane inputs take half the buffers, and only the fast corner needs them.
  The lane views ask about 80 ps of hold at FF and 100 ps at SS, which is the
  lane's own clock tree from its pin to its port registers. At FF the wires
  of the trunk and H, which reach the lanes' pins, keep their delay while the
  cells of the gate tap and the region trees, which clock the top's
  registers, speed up, so the registers that drive the lanes launch at about
  the time the lanes' pins are clocked.
* Timed on the extracted wires of the release, the lane inputs need less.
  ``u_lane0/cfg_node_base[24]`` keeps 56.8 ps at FF with its five buffers and
  would keep about -19 ps without them, against -74 ps here. The estimates
  after the tree and after global route price the trunk's wide M6 and M7
  wires at up to three times their extracted delay (131 ps against 47 ps on
  one segment), so repair at those stages padded for lanes' clock pins that
  look late.
* The SRAMs are clocked with the registers that write them, and their views
  ask 50 ps of hold at every input at both corners.
* Scan neighbours need buffers at both corners. Among the 657 SI endpoints
  that fail at FF without buffers, 302 have 80 to 110 ps of skew, where a
  chain passes from an early gated region to the ungated registers' tap, and
  348 have 0 to 40 ps, within one region.
* Between regions, 960 of the 1,006 buffers sit between the ray queue's gate
  regions (clocked at about 442 ps at FF) and the ungated dispatch registers
  (about 555 ps). The routed ECO balances the regions at SS only.
* Each class was counted at the three stages: 6,800 buffers after the tree,
  14,374 after global route, and 14,278 routed.

Repair buffers
--------------

The repair after global route found 13,566 nets into or over the lanes
whose edges it wanted sharper, and 4,313 long wires, and put 20,173 buffers
on 16,982 nets (``5_1_grt.log``). These are the router's cures against
switching neighbours, which no limit of the specification asks for and which
sign-off's timing does not model. About 9,700 of the remaining buffers (``rebuffer``)
already stand after timing-driven global placement, on the long nets.

.. list-table::
   :header-rows: 1

   * - Net class
     - Buffers
     - Nets
     - Span mean / max (um)
     - Routed um on M2 / M4 / M6
     - Main reason
   * - lane ``l2_rsp_``
     - 4,197
     - 883
     - 154 / 330
     - 39,230 / 50,958 / 32,111
     - long wire
   * - lane ``hit_``
     - 2,172
     - 390
     - 277 / 436
     - 31,912 / 38,154 / 29,125
     - long wire
   * - lane ``ray_``
     - 1,740
     - 613
     - 72 / 330
     - 11,398 / 15,280 / 9,240
     - long wire, lane pin edge
   * - other lane nets (``scan_en``, resets, ``l2_req_``, ``cfg_``)
     - 2,315
     - 300
     - 39 to 293 / 800
     - 15,990 / 19,682 / 16,253
     - long wire
   * - L2
     - 6,075
     - 1,901
     - 76 / 236
     - 32,737 / 52,756 / 34,711
     - long wire, slew
   * - ingress, queue, config
     - 5,595
     - 967
     - 138 / 388
     - 56,856 / 69,509 / 61,781
     - long wire
   * - ports
     - 1,991
     - 581
     - 194 / 450
     - 21,660 / 44,751 / 35,496
     - port, long wire
   * - crossbar, dispatch, hit merge, refill, others
     - 2,709
     - 1,183
     - 34 to 114 / 348
     - 13,678 / 22,820 / 13,140
     - slew, long wire

The reason is inferred from the buffer's name (``load_slew``, ``max_length``,
``rebuffer``, port buffers) and, for ``load_slew``, from the net: a lane pin
on the buffer's net, or a span over 40 um. No tree of the top runs over a
lane. The long nets run on M2, M4 and M6 in about equal parts.

Taps
----

.. list-table::
   :header-rows: 1

   * - Rows
     - Row pieces
     - Width (um)
     - Taps
     - Cells standing there
   * - channels between the lanes
     - 1,362
     - 8.42
     - 2,724
     - 0
   * - beside the SRAMs
     - 496
     - 8.42 to 37.85
     - 1,148
     - 6,748
   * - open core
     - 818
     - 17.82 to 764.21
     - 7,993
     - 74,495

Every tap in the lane channels stands on a row piece that holds no cell.
Taps are not part of ``placed_cells``.

Registers, clock gates and power
--------------------------------

The top took 25.93 mW at full load and 5.49 mW at idle (power check of
release 1.1). About 21.9 mW of the full-load figure is clock: 12.3 mW in the
registers' clock pins and 9.6 mW in the tree, 8.7 mW of it in the tree
builder's buffers. Data switching in registers is about 0.4 mW.

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Behind a gate
     - Power full / idle (mW)
   * - ``u_l2``
     - 3,332
     - 3,332 (``u_l2_gate``)
     - 4.39 / 0.00
   * - ``u_xbar``
     - 1,820
     - 1,820 (``u_l2_gate``)
     - 2.38 / 0.00
   * - ``u_hit_merge``
     - 1,312
     - 1,312 (``u_merge_gate``)
     - 1.70 / 0.00
   * - ``u_refill``
     - 1,506
     - 1,450
     - 1.49 / 0.07
   * - ``u_dispatch``
     - 936
     - 0
     - 1.20 / 1.26
   * - ``u_ingress``
     - 520
     - 0
     - 0.67 / 0.70
   * - ``u_queue``
     - 474
     - 474 (``u_queue_gate``)
     - 0.55 / 0.00
   * - ``u_config``, ``u_bist``, the lanes' config copies
     - 713
     - 499 (``u_cfg_copy_gate``)
     - 0.29 / 0.29

.. list-table::
   :header-rows: 1

   * - Clock gate
     - Copies
     - Registers
     - Enabled share full / idle
   * - ``u_l2_gate``
     - 44
     - 5,152
     - 100% / 0%
   * - ``u_merge_gate``
     - 8
     - 1,312
     - 100% / 0%
   * - ``u_refill_noc_gate``
     - 1
     - 1,271
     - 77.8% / 0%
   * - ``u_queue_gate``
     - 4
     - 474
     - 90.1% / 0%
   * - ``u_refill_core_gate``
     - 3
     - 182
     - 60.1% / 0%
   * - ``u_cfg_copy_gate``
     - 6
     - 496
     - 0% / 0%

.. list-table::
   :header-rows: 1

   * - Clock-tree part
     - Cells
     - Full / idle (mW)
   * - trunk and H
     - 8
     - 0.24 / 0.24
   * - taps
     - 12
     - 0.15 / 0.15
   * - RTL gates and their region copies
     - 70
     - 0.14 / 0.03
   * - balance buffers
     - 95
     - 0.39 / 0.39
   * - tree builder's buffers
     - 714
     - 8.69 / 2.17
   * - register clock pins
     - 10,617
     - 12.29 / 2.32

* No gate stays enabled at idle. Idle power is the ungated registers and
  their tree: 1,730 registers, of which ``u_dispatch.ray_data_q`` (896) and
  ``u_ingress.data_q`` (512) are loaded in every cycle while their data
  holds (Q changes in 0.1% of bit-cycles). Those two take 2.97 mW of the
  5.49 mW at idle, counting their clock pins and their share of the leaf
  buffers.
* At full load the L2, merge and queue gates are on in 90 to 100% of
  cycles, so their registers are clocked while their data holds.
  ``u_l2.tag_q`` (1,664 registers, written only at the end of a fill) takes
  3.25 mW with its leaf share, ``u_hit_merge.fifo_q`` 1.91 mW,
  ``u_xbar.rsp_data_q`` 2.06 mW (3.5% of bit-cycles change) and the refill
  R FIFO 1.71 mW.
* The balance buffers stand in front of the gates and cost 0.39 mW at every
  load, the region copies 0.1 mW.

Global-route overflow
---------------------

The 2,319 tracks are the router's first route, before repair. All of it is
horizontal (M2 461, M4 1,299, M6 558). The middle of the port street holds
68% (x 277 to 436 um), the rest of the street 22%, and the sides of the
SRAMs the rest. About 3,300 nets cross the street's middle: the queue's and
configuration's data to the lanes, the crossbar, the L2, the lanes' hit data
and the crossbar's responses. The street is the only east-west way north of
the SRAMs, since the top cannot route over the lanes on its horizontal
layers.

What was not counted
--------------------

* The hold census times on wires estimated from the placement, not on the
  extracted ones, so its figures are about 10 ps off and more on paths near
  the trunk. It cannot tell function from shift mode, because hold does not
  depend on the period and the SI pins are timed in both.
* The power census splits a leaf driver's power by load count, not by pin
  capacitance, and attributes nothing above the leaves to a register.
* The layout census guesses the unit of 28,207 unnamed synthesized cells
  from their named neighbours, and its reason for a ``load_slew`` buffer
  rests on a 40 um limit chosen for this count.
