top-cells-1: where the top's cells come from
============================================

The top grows from about 28,000 synthesized cells to about 98,000 routed.
``make cell-classes`` (``flow/cell_classes.tcl``) counts each level's cells
by class at placement, after the clock tree and routed. A scan flop keeps
the name of the flop it replaced and counts once, under scan. Port buffers
count with the repair buffers. Fill and decap cells, the SRAMs and the lanes
are not in the totals.

.. list-table::
   :header-rows: 1

   * - Class
     - lane-route-2: placed, tree, routed
     - top-route-4: placed, tree, routed
     - top-route-6: placed, tree, routed
   * - synthesized logic
     - 31,642 / 31,642 / 31,428
     - 28,316 / 27,749 / 27,720
     - 27,970 / 27,858 / 27,796
   * - clock gates of the RTL
     - 12 / 12 / 12
     - 10 / 10 / 10
     - 10 / 10 / 10
   * - scan flops and lockup latches
     - 8,641 / 8,641 / 8,641
     - 10,596 / 10,596 / 10,596
     - 10,596 / 10,596 / 10,596
   * - clock tree
     - 0 / 469 / 469
     - 0 / 481 / 481
     - 0 / 782 / 1,037
   * - timing-repair buffers
     - 4,263 / 4,263 / 4,310
     - 10,330 / 10,678 / 27,776
     - 12,044 / 10,000 / 27,403
   * - gates rebuilt by repair
     - 510 / 510 / 703
     - 202 / 811 / 860
     - 620 / 764 / 854
   * - hold buffers
     - 0 / 2,394 / 3,664
     - 0 / 11,247 / 20,494
     - 0 / 8,599 / 17,862
   * - taps and ties
     - 3,180 / 3,180 / 3,180
     - 12,008 / 12,008 / 12,008
     - 12,007 / 12,007 / 12,007
   * - total
     - 48,248 / 51,111 / 52,411
     - 61,462 / 73,580 / 99,945
     - 63,247 / 70,616 / 97,565

The top-route-4 column was counted on that run's databases before they were
replaced.

Causes
------

Two classes make up the growth of the top, and both come at global route.

- Repair buffers: the flow's repair after global route found 4,423 long
  wires and put 21,008 buffers on 17,553 nets (RSZ-0037, RSZ-0038 in
  ``5_1_grt.log`` of top-route-6). These are the lanes' port nets, the
  crossbar's responses and the dispatch data, which run up to 400 um along
  the port street between the middle of the top and the four lanes. They
  stay, since the wires are that long by the floorplan.
- Hold buffers: 8,599 after the tree, another 6,999 at global route and the
  rest in the routed ECO. The register tree by region (top-clock-1) cut them
  from 11,247 to 8,599 after the tree and from 20,494 to 17,862 routed. The
  paths that the rest serve were not counted. The layout constraints leave
  ``scan_en`` free so that shift gets hold repair, and the repair keeps
  15 ps of hold margin at both corners, so the scan paths and the short
  paths between regions are the likely share. This stays open.
- Taps: 12,007 tap cells, one at each end of every row segment, most of
  them along the SRAMs' and lanes' sides.

The clock tree grew from 481 to 1,037 cells with the region copies of the
gates, their taps and the 255 balance buffers.
