Trombone-RCU implementation plan
================================

Trombone-RCU is the octree TSDF raycast cluster of the SLAM mapping accelerator.
Four identical ray lanes (``rcu_lane``, instances ``u_lane0`` to ``u_lane3`` from
west to east) walk rays through the octree and sample the distance field, and
the top (``trombone_rcu``) holds the ray queue, the dispatcher, a 16 KB node and
brick L2 with its refill port, the lane-to-bank crossbar and the hit merge. The
behaviour at the ports is given in the interface specification
(``doc/interface.rst``). This document gives the structure that implements it,
with its floorplan, clocking and budgets. The kit is ASAP7 and the clock is
941.176 ps (1.0625 GHz) at SS, 0.63 V, 100 C.

Lane ports
----------

Every lane input is registered at the lane's port, and every lane output comes
from a register, so a top-to-lane wire has a whole cycle. All lane ports are on
the south edge.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk_core``
     - in
     - 1
     - lane clock, from the top's lane clock gate
   * - ``rst_n``
     - in
     - 1
     - synchronized ``rst_core_n`` from the top; synchronous reset in the lane
   * - ``ray_valid``, ``ray_data``
     - in
     - 1, 256
     - one ray descriptor, a one-cycle pulse, sent only against a credit
   * - ``ray_ready``
     - out
     - 1
     - the lane is out of reset and accepts rays
   * - ``ray_credit``
     - out
     - 1
     - one-cycle pulse for each slot that frees; the top starts with RAYS credits
   * - ``hit_valid``, ``hit_data``
     - out
     - 1, 128
     - one record, a one-cycle pulse, sent only against a credit
   * - ``hit_ready``
     - in
     - 1
     - one-cycle pulse returning a record credit; the lane starts with 2
   * - ``l2_req_valid``
     - out
     - 1
     - one-cycle request pulse
   * - ``l2_req_ready``
     - in
     - 1
     - level: the top accepts requests (its per-lane queue holds all four)
   * - ``l2_req_kind``, ``l2_req_addr``, ``l2_req_tag``
     - out
     - 1, 40, 2
     - 0 node (16 bytes), 1 brick (256 bytes); byte address; miss entry
   * - ``l2_rsp_valid``
     - in
     - 1
     - one response beat
   * - ``l2_rsp_tag``, ``l2_rsp_index``, ``l2_rsp_error``, ``l2_rsp_data``
     - in
     - 2, 3, 1, 256
     - miss entry; word of the block (brick beats 0 to 7, a node one beat holding
       its 32-byte L2 word); error ends the request in one beat
   * - ``cfg_node_base``, ``cfg_brick_base``, ``cfg_root_ptr``
     - in
     - 40, 40, 24
     - volume registers, static while the lane is busy
   * - ``cfg_step_shift``, ``cfg_min_weight``, ``cfg_cull_bound``
     - in
     - 4, 8, 8
     - volume registers
   * - ``busy``
     - out
     - 1
     - the lane holds a ray, a miss, a pending record or credit, a report, an
       invalidation, a BIST run, or saw ``wake``
   * - ``wake``
     - in
     - 1
     - the dispatcher holds or has just sent a ray for this lane
   * - ``inval_req``, ``inval_ack``
     - in, out
     - 1, 1
     - four-phase: the lane clears its node-cache valid bits and brick directory,
       then raises ``inval_ack`` until ``inval_req`` falls
   * - ``report_req``
     - in
     - 1
     - a rising edge queues one counter report record and clears the counters
   * - ``bist_start``, ``bist_done``, ``bist_fail``
     - in, out, out
     - 1, 1, 1
     - rising edge starts the lane's March C-; done stays high until the next start
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 2, 2
     - two scan chains; ``scan_out`` is 0 in RTL

Lane structure
--------------

The lane runs a seven-stage ring shared by descent steps and samples. Each ray
has at most one operation in the ring, and its next operation issues in the
cycle after its write-back, so seven ready rays keep the ring full.

.. list-table::
   :header-rows: 1

   * - Stage
     - Descent step
     - Sample
   * - S0
     - round-robin pick of a ready slot; stack read address (slot x 8 + level)
       when the slot's last step left its node's cell
     - pick; the number of bricks spanned (1, 2, 4 or 8) from the stored position
       holds the pick for one extra cycle per extra brick
   * - S1
     - stack data or the stored pointer drives the node-cache address
     - brick coordinates of the eight voxels
   * - S2
     - node-cache read and tag compare, in one cycle
     - brick directory lookups, one a cycle, the front of the ring held meanwhile
   * - S3
     - child index, masks, rank, child pointer, min-distance cull, distances to the
       child cell's faces
     - eight bank addresses drive the brick store
   * - S4
     - three multiplies by the reciprocal direction
     - gather register (192 bits)
   * - S5
     - minimum and new ``t``
     - commit to the sampler
   * - S6
     - new position ``o + t d``, containment against the path, write-back, stack
       push
     - new ``t`` and position, write-back

An operation is cancelled in the ring, and its ray issues it again, when its
node is not cached (a node miss is requested), a brick it needs is absent from
the directory (the ray then walks to that brick by point-descent steps, which
do not touch its stack), a brick is still filling, or a fill writes the node
cache or brick store in the cycle of its read. Fills always win the single port.

The sampler (``lane_sampler``) takes a committed sample with its gathered
voxels and is a fixed-latency pipeline: bank-to-voxel selection, three lerp
stages, crossing test against the slot's previous sample, and a pipelined
divider for the depth. Its result returns to the ray table in issue order. A
slot is reused only when none of its samples or misses is outstanding, and a
ray that ends as a miss or error first waits for its samples, so that a later
crossing still wins.

Lane internal interfaces
------------------------

``lane_brick_store``: read ports ``rd_en``, ``rd_addr[8][8]`` (bank ``c``, address
slot x 8 + voxel bits 1), data ``rd_data[8][24]`` in the next cycle; write port
``wr_en``, ``wr_addr[8]`` (slot x 8 + record), ``wr_data[192]`` (bank ``c`` in bits
``24c + 23 : 24c``). A write in a read cycle wins, and ``rd_lost`` is high in that
cycle.

``lane_sampler`` input: ``smp_valid``, ``smp_slot``, ``smp_t[20]``,
``smp_frac[24]`` (fz, fy, fx from high to low), ``smp_parity[3]`` (bit 0 of the
base voxel, z y x), ``smp_voxel[8][24]`` by bank, ``smp_unobserved[8]`` by bank;
``clear_valid``, ``clear_slot`` when a ray is loaded into a slot; configuration
``cfg_step_shift``, ``cfg_min_weight``. Output, a fixed number of cycles later:
``res_valid``, ``res_slot``, ``res_cross``, ``res_depth[20]``, ``res_dist[16]``,
``res_weight[8]``. Bank ``c`` holds voxel ``e = c xor parity`` of the
neighbourhood.

Wrappers
--------

Every SRAM sits behind ``rcu_sram_*``, with a BIST mux, its chip enable
asserted only on access, and the chip enable forced off while ``test_mode`` is
high. Clock gates sit behind ``rcu_clock_gate`` (``clk``, ``enable``,
``test_enable``, ``gated_clk``) on the kit's integrated clock-gate cell, and
synchronizers behind ``rcu_sync`` (two stages).

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Macro
     - Used by
   * - ``rcu_sram_256x32``
     - fakeram7_256x32
     - brick store banks, 8 a lane
   * - ``rcu_sram_256x128``
     - fakeram_256x128
     - node cache
   * - ``rcu_sram_64x64``
     - fakeregfile_64x64 (1R1W)
     - descent stack
   * - ``rcu_sram_64x256``
     - fakeram7_64x256
     - ray queue
   * - ``rcu_sram_256x256``
     - fakeram7_256x256
     - L2 banks, 2

A single-port wrapper has ``clk``, ``ce``, ``we``, ``addr``, ``wdata``, ``rdata``
(valid in the cycle after a read with ``ce``), then ``test_mode``, ``bist_en``,
``bist_ce``, ``bist_we``, ``bist_addr``, ``bist_wdata``. The 1R1W wrapper has
``ren``, ``raddr``, ``rdata``, ``wen``, ``waddr``, ``wdata`` and the BIST set
``bist_ren``, ``bist_raddr``, ``bist_wen``, ``bist_waddr``, ``bist_wdata``.
