Trombone-RCU interface
======================

Trombone-RCU takes ray descriptors and configuration packets on one 256-bit
AXI4-Stream, walks each ray through a sparse octree of signed-distance bricks
held in memory, and returns exactly one 128-bit record for every ray that it
accepted. Octree nodes and bricks are read through a 128-bit AXI4 read master on
its own clock. This document gives what you see at the ports, fully enough to
write a testbench and a reference model from it.

Ports
-----

Every port is a scalar or a packed vector. Active-low resets end in ``_n``.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Description
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 941.176 ps (1.0625 GHz)
   * - ``clk_noc``
     - in
     - 1
     -
     - refill clock, 1000 ps, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core reset, sampled and released through a synchronizer
   * - ``rst_noc_n``
     - in
     - 1
     - async
     - refill reset, sampled and released through a synchronizer
   * - ``s_ray_tvalid``
     - in
     - 1
     - clk_core
     - ray or configuration beat valid
   * - ``s_ray_tready``
     - out
     - 1
     - clk_core
     - beat accepted when ``tvalid`` and ``tready`` are both high
   * - ``s_ray_tdata``
     - in
     - 256
     - clk_core
     - ray descriptor or configuration packet
   * - ``s_ray_tuser``
     - in
     - 1
     - clk_core
     - 1 for a configuration packet, 0 for a ray descriptor
   * - ``s_ray_tlast``
     - in
     - 1
     - clk_core
     - accepted and ignored; every beat is a whole packet
   * - ``m_hit_tvalid``
     - out
     - 1
     - clk_core
     - record valid
   * - ``m_hit_tready``
     - in
     - 1
     - clk_core
     - record taken when ``tvalid`` and ``tready`` are both high
   * - ``m_hit_tdata``
     - out
     - 128
     - clk_core
     - hit, miss, error or report record
   * - ``m_hit_tlast``
     - out
     - 1
     - clk_core
     - high with every record
   * - ``m_refill_arvalid``, ``arready``
     - out, in
     - 1, 1
     - clk_noc
     - AXI4 read address handshake
   * - ``m_refill_araddr``
     - out
     - 40
     - clk_noc
     - byte address of a 256-byte block
   * - ``m_refill_arid``
     - out
     - 2
     - clk_noc
     - miss entry of the L2
   * - ``m_refill_arlen``, ``arsize``, ``arburst``
     - out
     - 8, 3, 2
     - clk_noc
     - always 15, 4 and 1 (16 beats of 16 bytes, INCR)
   * - ``m_refill_rvalid``, ``rready``
     - in, out
     - 1, 1
     - clk_noc
     - AXI4 read data handshake
   * - ``m_refill_rdata``
     - in
     - 128
     - clk_noc
     - read data, beat 0 holds bytes 0 to 15 of the block
   * - ``m_refill_rid``, ``rresp``, ``rlast``
     - in
     - 2, 2, 1
     - clk_noc
     - AXI4 read response
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in scan shift and capture; forces every clock gate on
   * - ``scan_en``
     - in
     - 1
     - clk_core
     - scan shift enable
   * - ``scan_in``
     - in
     - 8
     - clk_core
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - clk_core
     - scan chain outputs, meaningful in scan shift only (0 in RTL, where the chains are not yet stitched)
   * - ``bist_start``
     - in
     - 1
     - clk_core
     - a rising edge starts memory BIST
   * - ``bist_done``
     - out
     - 1
     - clk_core
     - high from the end of a BIST run until the next start or reset
   * - ``bist_fail``
     - out
     - 1
     - clk_core
     - valid while ``bist_done`` is high; 1 if any SRAM failed

The ray, hit and refill ports have the budgets of the specification's
limits, counted from the mean clock arrival at each interface's registers. The
test ports (``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``, ``bist_start``,
``bist_done`` and ``bist_fail``) are timed with half the ``clk_core`` period,
470.588 ps, of input or output delay, and with 5 ns in scan shift.

Number formats
--------------

All values are unsigned fixed point unless the table says signed. A position is
in voxels, and the volume spans 1024 voxels on each axis.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Bits
     - Format
     - Notes
   * - position ``o``, ``p``
     - 20
     - 10.10
     - 0 to 1023.999
   * - direction ``d``
     - 16
     - signed 1.15
     - a unit vector, one component at a time in [-1, 1)
   * - reciprocal ``r``
     - 20
     - 12.8
     - 1 / abs(d) per axis, saturated to 0xFFFFF; supplied by the front end
   * - ray parameter ``t``
     - 20
     - 12.8
     - distance along the ray
   * - distance
     - 16
     - signed integer
     - truncated signed distance of a voxel
   * - weight
     - 8
     - integer
     - 0 means unobserved

Ray descriptor
--------------

A beat with ``s_ray_tuser`` = 0 is a ray. Bits not listed must be 0.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - ray ID
   * - 35:16, 55:36, 75:56
     - origin ``o`` x, y, z
   * - 91:76, 107:92, 123:108
     - direction ``d`` x, y, z
   * - 143:124, 163:144, 183:164
     - reciprocal ``r`` x, y, z
   * - 203:184
     - ``t_start``
   * - 223:204
     - ``t_end``

The front end clips the ray to the volume, so that ``o + t d`` lies inside it for
every ``t`` from ``t_start`` to ``t_end``, and ``t_end`` must be below
``2^20 - 2^15``. A ray outside this rule ends as a miss
when its position leaves the volume.

The ray walk below still gives the record of a descriptor outside these rules,
for example one whose ``t_end`` is above the limit or whose direction is much
shorter than a unit vector. Its ``t`` can then reach ``2^20 - 1`` by a step, by
leaving an empty cell or by the round-up to the step on entering SAMPLE mode,
and the ray ends there as a miss.

Configuration packets
---------------------

A beat with ``s_ray_tuser`` = 1 is a configuration packet. Bits 7:0 hold the
opcode. Packets take effect in stream order with respect to rays.

.. list-table::
   :header-rows: 1

   * - Opcode
     - Packet
     - Fields
   * - 0x01
     - volume setup
     - node base 47:8 (bytes), brick base 87:48 (bytes), root pointer 111:88,
       step shift 115:112, minimum weight 123:116, cull bound 131:124
   * - 0x02
     - BIST start
     - none
   * - 0x03
     - counter report
     - none

Any other opcode is dropped without waiting for the records of the rays ahead
of it. Bits outside a packet's opcode and fields
are ignored, so that a BIST start or a counter report may carry any value in
bits 255:8. A volume setup waits until no ray is queued, no lane holds a ray
(see Lanes) and every earlier record has left ``m_hit_tdata``. It then loads the
volume registers and invalidates the node caches, the brick directories and the
L2, so that every ray after it sees only the new volume. A BIST start and a
counter report wait in the same way. While a packet waits, ``s_ray_tready``
stays low. It is low from the cycle after the packet is taken until the packet has acted, so no beat behind a
volume setup, BIST start or counter report is taken while a ray accepted ahead
of it still has no record. After reset the volume registers are 0 (root pointer
0, step shift 0, minimum weight 0, cull bound 0), and a ray accepted before the
first volume setup is walked with these values.

Memory layout
-------------

A node is 16 bytes at ``node_base + 16 * pointer``, and a brick is 256 bytes at
``brick_base + 256 * pointer``. Bases must be 256-byte aligned. Little-endian:
bit ``i`` of a 128-bit node is bit ``i mod 8`` of byte ``i / 8``.

.. list-table::
   :header-rows: 1

   * - Node bits
     - Field
   * - 15:0
     - tag (ignored in memory; the lane writes its own)
   * - 39:16
     - child base pointer
   * - 47:40
     - valid mask, bit ``c`` for child ``c``
   * - 55:48
     - leaf mask
   * - 119:56
     - minimum-distance bound of child ``c`` in bits ``56 + 8c + 7 : 56 + 8c``
   * - 127:120
     - reserved

Child ``c`` of a node covers the octant ``c = x + 2y + 4z``, where x, y and z are
the octant's upper-half bits. The tree has eight node levels, 0 (the root, all
1024 voxels) to 7 (8 voxels). Children of nodes at levels 0 to 6 are nodes, and
children of level-7 nodes are bricks. A child's pointer is the child base plus
the number of valid children with a lower index. A node at levels 0 to 6 with
any leaf bit set, or a level-7 node whose leaf mask differs from its valid mask,
is malformed, and a ray that reads it ends with status error.

A brick holds 4 x 4 x 4 voxels. The brick at brick coordinate ``(bx, by, bz)``
(voxel coordinate divided by 4) holds voxels ``4b`` to ``4b + 3`` on each axis.
Its 256 bytes are eight 32-byte records. Record ``k = x1 + 2 y1 + 4 z1`` holds, in
bits ``24c + 23 : 24c`` for each parity class ``c = x0 + 2 y0 + 4 z0``, the voxel
whose local coordinate bits are ``(x1 x0, y1 y0, z1 z0)``: distance in the low 16
bits and weight in the high 8. Bits 255:192 of a record are reserved.

Ray walk
--------

Each ray is walked by the steps below, which define its record exactly. The
order of memory reads, caching and the interleaving of rays change nothing in
the records, except that an error response from memory ends a ray that needed
that block.

Notation: ``>>>`` is an arithmetic shift (floor), ``int(p)`` is bits 19:10 of a
position, ``step = 1 << step_shift`` in units of ``t``, and the minimum weight in
use is ``mw = max(minimum weight, 1)``.

Position::

    pos(t)[a] = o[a] + ((t * d[a]) >>> 13)      for each axis a, at full width
    the position is outside the volume if pos < 0 or pos >= 2^20

State: ``t = t_start``, level ``L = 0``, node = root, mode DESCEND, no previous
sample. Then repeat, ending the ray at the first record:

1. If ``t > t_end``, ``t = 2^20 - 1`` or ``pos(t)`` is outside the volume, the ray
   is a miss. Every addition to ``t`` saturates at ``2^20 - 1``.
2. DESCEND at level ``L``: the ray's path is the chain of nodes from the root
   whose cells contain ``pos(t)``. Node ``L`` of the path is read; if it is
   malformed the ray ends with error. The child is
   ``c = x + 2y + 4z`` from bit ``9 - L`` of ``int(p)`` on each axis.

   a. If child ``c`` is valid and ``bound[c] <= cull_bound``:

      * at ``L < 7`` the walk moves to that child node, ``L = L + 1``;
      * at ``L = 7`` the ray enters SAMPLE mode at
        ``t = (t + step - 1) & ~(step - 1)``, the next multiple of ``step``,
        taken at full width and then saturated at ``2^20 - 1``.

   b. Otherwise the child cell (size ``s = 512 >> L`` voxels, lower corner
      ``lo = int(p) & ~(s - 1)`` on each axis) is empty for this ray, and the ray
      leaves it::

          diff[a] = d[a] >= 0 ? ((lo[a] + s) << 10) - p[a] : p[a] - (lo[a] << 10)
          dt[a]   = d[a] == 0 ? 2^21 - 1 : min((diff[a] * r[a]) >> 10, 2^21 - 1)
          t       = min(t + min(dt) + 1, 2^20 - 1)

      The walk continues from the deepest node of the old path whose cell
      contains the new ``pos(t)``; this changes only how long the walk takes.
3. SAMPLE at ``t`` with ``p = pos(t)``, ``v = int(p)``:

   a. If brick ``v >> 2`` is not the brick that DESCEND reached, the ray goes back
      to DESCEND at the same ``t``.
   b. Otherwise the eight voxels ``v + e``, ``e`` in {0, 1}^3, are read. A voxel
      outside the volume, or in a brick whose path has an invalid child at any
      level (no culling applies here), is unobserved: distance 0, weight 0. A
      malformed node on that path ends the ray with error.
   c. With ``fx``, ``fy``, ``fz`` = bits 9:2 of each axis of ``p``, and
      ``lerp(a, b, f) = a + (((b - a) * f) >>> 8)`` on signed values::

          dx[y][z] = lerp(D[0][y][z], D[1][y][z], fx)    four lerps
          dy[z]    = lerp(dx[0][z], dx[1][z], fy)         two lerps
          D        = lerp(dy[0], dy[1], fz)               one lerp
          W        = minimum of the eight weights

   d. The sample is a crossing if the previous sample of this ray was taken at
      ``t - step`` with distance ``Dp > 0`` and weight ``Wp >= mw``, and this one
      has ``D <= 0`` and ``W >= mw``. The ray then ends with a hit at::

          q     = ((Dp << 8) / (Dp - D))             integer division, 0 to 256
          depth = tp + ((q << step_shift) >> 8)

   e. Otherwise this sample becomes the previous sample, ``t = t + step``, and
      the ray stays in SAMPLE mode.

An error response (``rresp`` other than OKAY) for the block that holds a node or
brick that a ray needs ends that ray with error. The block is not installed, so
every request that waits for that burst gets the error, and a later request
reads memory again. Whether the error record waits for the other bursts that
the ray waits on is free.

Records
-------

Every accepted ray gives exactly one record. Records leave in any order; match
them by ray ID. Bits not listed are 0.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - ray ID (0xFFFF in a report)
   * - 35:16
     - depth (12.8), in a hit record only (0 in a miss or error record)
   * - 51:36
     - distance ``D`` of the crossing sample, in a hit record only (0 in a miss or error record)
   * - 59:52
     - weight ``W`` of the crossing sample, in a hit record only (0 in a miss or error record)
   * - 61:60
     - status: 0 hit, 1 miss, 2 error, 3 report
   * - 47:20
     - counter report: lane cycles issuing a step or a sample, or spending an
       extra gather cycle
   * - 67:64
     - report kind: 1 BIST, 2 counters
   * - 68
     - BIST report: 1 if any SRAM failed
   * - 69:68
     - counter report: lane number
   * - 99:72
     - counter report: lane cycles with at least seven rays ready in which the
       lane issues a step or a sample, or spends an extra gather cycle
   * - 127:100
     - counter report: lane cycles with at least seven rays ready

A counter report sends one record for each lane and clears that lane's
counters. The counters also clear at reset. A ray is ready while it has not
ended and it waits for no fill, directory slot or returning sample. Rays in the
ring count as ready. The lane's sustained rate is the count in bits 99:72 over
the count in bits 127:100.

A BIST started by a configuration packet sends one BIST report. A BIST started
by ``bist_start`` sends none. Either ends with every cache and directory invalid
and the ray queue empty. The volume registers keep their values, so rays sent
after the run walk the volume that was set up before it, reading every node and
brick from memory again.

Ordering and shared resources
-----------------------------

* Records of different rays leave in any order. A ray's record never leaves
  before the ray is accepted, and never twice.
* A configuration packet takes effect after every ray accepted before it has
  left its record, and before any ray accepted after it is dispatched.
* Rays that use the same node, brick, L2 block, node-cache index, brick
  directory slot, brick-store bank or L2 bank in the same cycle get the same
  records as they would alone; the order in which they are served is free.
* A refill that arrives for a block while a lane reads the same L2 set never
  changes the data of that read.
* Every request that waits on a block's burst is served from that burst. The L2
  keeps the block until each of these requests has read it, even while misses on
  other blocks of the same L2 set (address bits 13:8) wait, so the block is read
  from memory once for all of them. A refill reset is the exception, since it
  drops the burst. A block leaves the L2 when a miss on another block of its
  set is taken, before that miss's AR, even if that burst then ends with an
  error.
* A request for a block that arrives as the block's error burst ends may get
  the error of that burst, or read memory again. Either outcome is correct.
* Back-pressure on ``m_hit_tready`` stops records without losing any.

Lanes
-----

Four lanes walk the rays, each holding up to seven at a time. The cluster packs
rays onto as few lanes as it can and lets the others sleep, so you can tell from
the counter reports which lane took which rays:

* Rays are dispatched in the order in which they were accepted. Each goes to
  the lowest-numbered awake lane that has a free slot.
* A sleeping lane is woken only when no awake lane has a free slot, and the
  lowest-numbered sleeping lane is woken first.
* A lane holds a ray from its dispatch until it has passed the ray's record
  to the hit merge, every node or brick fill that the ray requested or waits on
  has ended, and the ray's last step and sample have left the lane's
  pipelines. A fill ends when the L2 has answered the lane with the node or
  brick, or with an error. For a block that the L2 reads from memory, this is
  after the end of the block's burst on ``m_refill_r*``.
* The hit merge buffers a few records of each lane. While ``m_hit_tready`` is
  low, a lane can therefore free a slot, and take another ray, before the
  record of the ray that it held there has left on ``m_hit_tdata``.
* A lane that holds no ray falls asleep within 100 ``clk_core`` cycles after
  it last held one and its last record has left, if no volume setup, counter
  report or BIST run has started since. The lane has no idle timer. Its clock
  gate closes a few cycles after the lane's busy flag falls and its ports last
  change. The flag falls a few cycles after the lane last held a ray, or after
  the hit merge has returned the lane's credit for its last record, whichever
  is later, and the credit returns no later than the record leaves. 100 cycles
  is therefore a loose bound.
* A volume setup, counter report or BIST run wakes every lane, and a reset
  holds every clock gate on. Every lane falls asleep again within 100
  ``clk_core`` cycles after the last of these: a volume setup acting (on its
  acceptance, or when its wait ends, see Configuration packets), the last record
  of a counter report leaving, ``bist_done`` rising, or both resets ending.
  The testbench's runs settle within 15 cycles of each, so this bound has
  the same margin as the one above.

The rays of a lane take turns at its issue, round robin, one step or sample at a
time. Once a ray can take its next step or sample, every other ray of the lane
is issued at most one before it, and each keeps the issue for at most eight
cycles, because a sample takes one more cycle for each brick that it gathers
from after the first. A ray alone is issued at most once every seven cycles.
While no ray of a lane waits for memory, a ray that takes ``T`` cycles from its
acceptance to its record alone therefore takes at most ``T + 8k (T / 7 + 1)``
cycles (integer division) beside other rays of the lane, however long they are,
where ``k`` is the number of rays that the lane holds.

A ray's next step or sample issues as soon as the one before it has left the
lane's seven-stage ring, which is before the sampler has tested the previous
sample for a crossing. A ray that ends with a hit can therefore issue up to two
more steps or samples after its crossing sample, and never more:

* The first can make every read that a step or sample makes. That is one node,
  or the bricks of one sample, which are at most two: the brick that holds the
  sample and one neighbouring brick whose nodes the ray has read to locate it.
  If it is a sample, it can also be interpolated, and its result is dropped.
* The second requests nothing unless it is a sample. It can then request up
  to two bricks, but no node, and it is never interpolated.

These requests go to the L2 as any others do, and a block that the L2 does not
hold is read on ``m_refill_ar*``, which can be after the ray's record has left.
Their fills never change a record, even when they end with an error. The two
operations count in the counter reports as any step or sample does. A ray that
ends as a miss or error makes no read once its end is found.

Each lane keeps the bricks that its rays sample in a brick directory of 32
entries, and asks the L2 for every brick that the directory does not hold. A
sample gathers from one brick, or from up to eight at brick edges and corners.
A ray waits for bricks from the time that a sample of it cannot go on at once,
for a brick fill, a free entry or the nodes that locate a brick, until that
sample has read its bricks or the ray has ended. You observe the directory
through record timing, and through refill reads on ``m_refill_ar*`` for blocks
that the L2 no longer holds. It follows these rules:

* The bricks of a sample that goes on at once are kept until the sample has
  read them.
* Each time a sample cannot go on at once, the lane keeps its bricks, at most
  eight, until the sample has read them, provided that no older ray of the
  lane waits for bricks at that time. Otherwise the ray gives its bricks up
  and looks them up again when it retries, so it may ask the L2 for one of
  them again.
* A brick is requested once while its fill is outstanding. A ray that needs a
  brick which the lane is already fetching for another ray goes on when that
  brick's burst returns, even after all 32 entries of the directory have been
  held at once. It needs no later ray or packet, and no burst other than
  those of the blocks that it reads itself and of other blocks in their L2
  sets, to give its record.
* Eight entries are kept for rays that have no older ray of the lane waiting
  for bricks, among them the lane's oldest ray that has not ended. A younger
  ray takes a new entry only while more than eight entries are neither
  filling nor held by a sample. The count is taken a cycle late, so a younger
  ray can take one entry more in the cycle after it falls to eight.
* While at most three rays of a lane wait on bursts that the router holds
  back, and no other burst is held, these bursts never delay the lane's
  oldest ray, the first accepted of the rays that it holds and that have not
  ended, except where it needs another block of a held burst's L2 set
  (address bits 13:8), whose miss waits for that burst. Its record leaves
  once the blocks that it reads itself, and the held bursts in their L2 sets,
  have been returned. The three rays keep at most 24 entries, which leaves the
  eight kept entries to the oldest ray.

Which brick a lane replaces when it needs an entry is not specified, and a
later revision can change it. A testbench must therefore expect no particular
brick to be requested again, or kept, beyond the rules above. The slot in
which a lane places a ray is not specified either, and is seen nowhere at the
ports.

Resets
------

Each reset pin is sampled by a two-stage synchronizer in its own clock domain.
The reset takes effect at the first edge of that domain's clock after the pin
falls, and ends two edges after the pin rises. Every ready and valid output is
low from that first edge until the synchronized reset ends, except
``m_refill_arvalid`` as below. A transfer in the cycle in which the pin falls
may still be taken, and is then dropped with the reset. Each reset must be held low for
at least 32 cycles of ``clk_noc`` (32 ns) while both clocks run, which covers the
synchronizers, the lane port registers, the clock gates and the reset handshake
of the refill FIFOs.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_core_n`` alone
     - Every ray queued or in flight is dropped without a record, the volume
       registers clear, every cache is invalid and BIST results clear. The
       refill FIFOs are reset on both sides. An AR that is presented on
       ``m_refill_ar*`` stays presented, unchanged, until accepted. The bursts
       outstanding at the reset are taken to the end (``rlast``) and discarded,
       before a new AR is issued.
   * - ``rst_noc_n`` alone
     - The refill engine resets and the router is taken to have dropped every
       burst in flight. The refill FIFOs are reset on both sides, and the L2
       issues every waiting miss again, so that every ray in flight still gets
       exactly one correct record.
   * - both
     - As for ``rst_core_n``, with nothing outstanding.

``s_ray_tready`` rises no earlier than the first ``clk_core`` cycle after the
synchronized reset ends, and a beat offered in that cycle is accepted. No new AR
is issued, and ``m_refill_rready`` stays low, until both domains are out of reset
and the FIFO reset handshake has completed. The handshake completes 9 to 13
``clk_noc`` cycles after the later of the two releases. While old bursts wait
to be drained, ``m_refill_rready`` is high from the end of the handshake, at
the latest 14 ``clk_noc`` cycles after the later release. With no burst
outstanding, its level is free.

The ``clk_noc`` side sees ``rst_core_n`` only through its synchronizer, so at the
first one or two ``clk_noc`` edges after ``rst_core_n`` falls one more AR can be
issued and one more R beat accepted. Such an AR counts as outstanding at the
reset and is drained with the others.

Memory BIST
-----------

BIST runs March C- over all 43 SRAMs at speed on ``clk_core``. It starts on a
BIST start packet or a rising edge of ``bist_start`` seen after reset (with
``test_mode`` = 0), waits as a configuration packet does, and takes about 2,600
cycles. While it runs, ``s_ray_tready`` is low. It ends, after the caches are
invalidated, with ``bist_done`` and ``bist_fail`` rising together.

A run started by ``bist_start`` on a quiet cluster takes a fixed number of
cycles, so that you can strobe ``bist_done`` and ``bist_fail`` at a set cycle
on a tester. The cluster is quiet when ``test_mode`` is 0, both resets are high,
no ray or packet is offered, queued or in flight, every burst issued on
``m_refill_ar*`` has ended, and no record has left, no burst has ended, no BIST
run has ended and no reset has ended in the last 100 ``clk_core`` cycles. Counting the first rising
edge of ``clk_core`` at which ``bist_start`` reads 1 as edge 0, ``bist_done``
and ``bist_fail`` change at edge 2,577.

Every run, however it was started, clears ``bist_done`` and ``bist_fail`` at the
edge at which it starts and sets both exactly 2,574 edges later, whether it
passes or fails. A rising edge of ``bist_start`` is a 1 at edge 0 after a 0 at
the edge before it, and the request is taken at edge 1. ``s_ray_tready`` falls
at edge 2 at the latest, and every ray taken before it falls is walked and
leaves its record before the run starts. Holding ``bist_start`` high makes no
further request.

A BIST start packet and a ``bist_start`` request that wait at the same time
make a run each, in either order. Only the packet's run sends a BIST report. A
``bist_start`` request and a volume setup or counter report that wait at the
same time act in either order.

The table gives the effect of an edge near the end of a run. ``D`` is the edge
at which ``bist_done`` rises on that run, and ``m_hit_tready`` is held high.

.. list-table::
   :header-rows: 1

   * - Run ending at ``D``
     - Edge 0 of ``bist_start``
     - Effect
   * - started by the pin
     - ``D - 1`` or earlier, while the run waits or runs
     - No further run. The edge is part of the run that is ending.
       ``s_ray_tready`` rises at ``D + 2``, so the first beat after the run is
       taken at ``D + 3``.
   * - started by the pin
     - ``D``
     - A second run. ``bist_done`` and ``bist_fail`` fall at ``D + 3`` and rise
       at ``D + 2,577``. ``s_ray_tready`` stays low from the first run to the
       end of the second.
   * - started by a packet
     - ``D`` or earlier, while the run waits or runs
     - The BIST report is presented at ``D + 1`` and taken at ``D + 2``. Then a
       run by the pin follows, with ``bist_done`` and ``bist_fail`` falling at
       ``D + 4`` and rising at ``D + 2,578``. ``s_ray_tready`` stays low from the
       packet to the end of the second run.
   * - either
     - ``D + 1``
     - A new request. ``s_ray_tready`` stays low from the first run to the end
       of the second.
   * - either
     - ``D + 2`` or later
     - A new request, as on an idle cluster. ``s_ray_tready`` rises at
       ``D + 2``, and the run waits for every ray taken before it.

An edge with ``test_mode`` at 1 at edge 1 starts no run and leaves the last
result in place, whatever ``test_mode`` is at edge 0. The pin is sampled in
reset as well, but a request is taken only once the synchronized core reset has
ended. A core reset drops a pin request that is waiting or running. After
``rst_core_n`` rises, the first edge 0 that starts a run is the second rising
edge of ``clk_core`` after the pin rises. An edge 0 at the first edge after the
pin rises starts none, and neither does ``bist_start`` held high across the
release.

After ``rst_core_n``, ``bist_done`` and ``bist_fail`` read 0 and no BIST report is
sent until a BIST run that started after the reset has ended. This holds whether
the reset comes before any BIST, after a run that passed or failed, or in the
middle of a run. A run cut by the reset gives no result and no report.
