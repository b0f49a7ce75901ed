top-route-1: first routed top
=============================

The top went through its clock trunk, the tree builder, routing, the timing
ECO and the GDS for the first time (``make final-trombone_rcu``), on the lane
views of lane-route-1. It took six passes. Each found a fault whose cause and
fix are below; slack is at SS with the extracted wires.

Flow faults
-----------

.. list-table::
   :header-rows: 1

   * - Pass
     - Seen
     - Cause and fix
   * - 1
     - detailed routing stopped with ``DRT-0073``: 1,664 lane pins with no
       access point
     - The lanes stood on the placement site grid but off the M5 tracks.
       They now snap to 0.432 um, eight sites and nine M5 tracks.
   * - 1
     - global routing overflowed on 2,463 track edges, 1,224 of them on M6,
       around (393, 82), the crossbar channel between the L2 banks
     - The channel was 20 um wide for the crossbar of four lanes and two
       banks. It is now 40 um.
   * - 2
     - the final report stopped with ``PSM-0021``
     - The platform gives M8 and M9 no resistance. A hook before the final
       report sets the extraction rules' values.
   * - 2
     - lane clock pins at 515 to 585 ps, with 13 small buffers on the
       trunk (``load_slew*``)
     - Timing repair buffered the trunk nets for slew as if they were data.
       The trunk nets and buffers are now kept from repair, and clock nets
       that reach no register are routed on M6 and M7.
   * - 3
     - global routing failed (``GRT-0232``, 73,337 tracks over, up to 310%
       near (360, 98))
     - A region held the dispatcher and the volume registers to the middle
       of the port street, so that one register could reach every lane.
       Their 256-bit and 150-bit buses then fanned out from one spot. The
       region is gone, and the registers were split per lane (below).
   * - 4 and 5
     - the ECO took setup from -61 ps to -664 ps
     - The ECO timed without wires: extraction reaches timing only through a
       SPEF, so the script now writes and reads it back for each corner.
       Repair also resized 29,481 cells for area; the ECO now keeps to the
       failing paths (no sizing down, no buffer removal, pin swaps or
       cloning).

RTL changes
-----------

Pass 5, with the wires, gave WNS -341.5 ps and TNS -2,952 ps over 120
endpoints at SS::

      1   -341.5 rst_core_n -> m_hit_tvalid
      1   -178.0 u_lane3/inval_ack -> u_lane3_gate.u_icg
      1   -114.0 rst_core_n -> s_ray_tready
      2    -81.3 u_lane2/ray_ready -> u_dispatch.credit_q[*][2]
      1    -56.8 u_queue.buffer_head_q -> u_dispatch.ray_data_q[*][75]
     32    -41.3 u_bist.u_march_l2.running -> u_l2.u_bank1.u_macro/wd_in[*]

An earlier pass with the flow's own constraints also showed the shared
registers missing the far lane::

     68   -138.5 u_dispatch.ray_data_q[*] -> u_lane3/ray_data[*]
      2   -110.0 u_config.cfg_step_shift[*] -> u_lane3/cfg_step_shift[*]

Four RTL changes followed, each in ``rtl/top``:

- The handshakes at the ports were ANDed with the raw reset pins, a path
  from an asynchronous pin to an output that the port budgets cannot meet.
  They now fall with each domain's synchronized reset, at the first clock
  edge of the reset, as the plan's clocking and reset section asks, and the
  specification says so.
- Each lane has its own ray data register in the dispatcher, loaded as a ray
  is sent to it, and its own copy of the volume registers, loaded during the
  invalidation after a volume setup and in reset on a gated clock.
- Lane ready, busy and the invalidate acknowledge take a register before the
  dispatcher and the lane clock gates, which are clocked ahead of the lanes'
  trees.

With them, pass 6 gave WNS -59.7 ps, TNS -15.6 ns at the flow's final report,
the worst from the queue's head, at the west edge, to the dispatch registers
of lanes 2 and 3::

      2    -59.7 u_queue.buffer_head_q -> u_dispatch.ray_data_q[*][29]
      1    -57.2 u_queue.buffer_count_q[*] -> u_dispatch.credit_q[*][3]
      1    -54.5 u_l2.u_bank1.u_macro/rd_out[*] -> u_bist.bank1_mismatch

The ray queue now stands west of the L2 banks, under 470 um from the far
lane, and the next run (top-route-2) starts from there.
