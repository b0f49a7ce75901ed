Trombone-RCU implementation plan
================================

Trombone-RCU is the octree TSDF raycast cluster of the SLAM mapping accelerator.
Four identical ray lanes (``rcu_lane``, instances ``u_lane0`` to ``u_lane3`` from
west to east) walk rays through the octree and sample the distance field, and
the top (``trombone_rcu``) holds the ray queue, the dispatcher, a 16 KB node and
brick L2 with its refill port, the lane-to-bank crossbar and the hit merge. The
behaviour at the ports is given in the interface specification
(*Trombone-RCU interface*). This document gives the structure that implements
it, with its floorplan, clocking and budgets. The kit is ASAP7 and the clock is
941.176 ps (1.0625 GHz) at SS, 0.63 V, 100 C. The layout scripts named here are
in ``flow/``, and ``tools/`` says which tool runs each step.

Levels and clocks
-----------------

==========  ================  ==========================  ==================================
Level       Module            Instances                   Routing layers
==========  ================  ==========================  ==================================
partition   ``rcu_lane``      ``u_lane0`` .. ``u_lane3``  M2 to M6
top         ``trombone_rcu``                              M2 to M7, with M8 and M9 for power
==========  ================  ==========================  ==================================

============  ==========  ========  ================================================
Clock         Period      Shift     Domain
============  ==========  ========  ================================================
``clk_core``  941.176 ps  10 ns     everything except the refill engine
``clk_noc``   1000 ps     10 ns     AXI4 refill master, asynchronous to ``clk_core``
============  ==========  ========  ================================================

Each level has one SDC for its three modes. In ``func`` both clocks run at
speed with ``test_mode`` and ``scan_en`` low, and scan capture is timed in this
mode. In ``shift`` the tester drives both clock ports at 100 MHz with
``test_mode`` and ``scan_en`` high. In ``bist`` memory BIST runs at speed on
``clk_core`` with ``test_mode`` low. Uncertainty is 30 ps for setup and 8 ps for
hold in every mode. OCV is 5% on cells and nets, and 10% on the SRAMs because
their Liberty is typical only.

Resets
~~~~~~

``rst_core_n`` and ``rst_noc_n`` are sampled by a two-stage
``rcu_reset_sync`` in their own domain, which asserts at the next clock edge
and releases two edges after the pin. Behind it every reset is synchronous,
because the kit's scan flops have no reset pin. The lanes take the
synchronized ``rst_core_n`` as ``rst_n`` and register it once more at their
port. ``s_ray_tready``, ``m_hit_tvalid``, ``m_refill_arvalid`` and
``m_refill_rready`` are ANDed with their domain's synchronized reset, so they
fall at the first clock edge of a reset, a cycle before the registers behind
them clear. The synchronizers are the only loads of the reset pins, which
keeps every reset path a timed path from a register. The minimum reset length and the effect of each reset alone
are given in the interface specification (section Resets).

Each side of the refill FIFOs has its own reset handshake (``rcu_fifo_reset``).
A side in reset raises a request, and the other side answers by holding its
own pointers in reset. The requester clears its pointers for three cycles, and
both sides become active once the other's request or answer has fallen. Until
then no AR is loaded and ``m_refill_rready`` stays low. The presented AR and the
per-ID counts of outstanding bursts are in ``clk_noc`` registers that only
``rst_noc_n`` clears, so after ``rst_core_n`` alone the AR stays until accepted
and the old bursts are drained to ``rlast`` and discarded. After ``rst_noc_n``
alone the L2 requests every waiting miss again.

Clock gating
~~~~~~~~~~~~

Every gate is an ``rcu_clock_gate`` with ``test_mode`` on its test enable, and
every enable is forced on while its domain's synchronized reset is asserted.

=======================  ==================================================================
Gate                     Enabled while
=======================  ==================================================================
lane, one per lane       the lane is busy, its ``wake`` is asserted, it has an L2 request
                         or response in the crossbar or L2, an invalidation or report is
                         requested, BIST runs, or within three cycles of a change at one
                         of its inputs
queue                    a ray waits at the ingress or in the queue, or BIST runs
crossbar and L2          a lane is busy, the crossbar or L2 has work, an invalidation or
                         BIST runs, or a refill FIFO reset handshake is in progress
refill, one per domain   an AR or beat is queued or in flight, bursts are outstanding or
                         draining, or a reset of either domain is in its handshake
hit merge                a lane is busy, the merge holds a record, or a BIST report waits
dispatch data, one per   a ray is sent to that lane
lane
L2 tags                  a fill ends without error, while the crossbar and L2 gate is
                         enabled
lane units               per ray slot, the ring, the gather, the brick directory, the miss
                         entries and the node-cache valid bits, each while it has work
=======================  ==================================================================

A reset request from either domain therefore forces the refill and L2 gates on
in both domains until the FIFO handshake completes. The dispatcher asserts a
lane's ``wake`` from its decision to send a ray to that lane, awake or not,
until four cycles after the send, and the lane's ``busy`` includes its
registered ``wake``, so a lane's clock never stops with a ray on its way to it.
The ingress, the configuration unit, the dispatcher's control, the BIST
controller and the lane gate logic run on the ungated ``clk_core``. At idle
they, the synchronizers and the top's clock trunk are all that is clocked.
The dispatch data and L2 tag gates were added for power after the first
release: the 896 dispatch data registers were loaded in every cycle and took
about half of the top's idle power, and the 1,664 tag registers, written
only at the end of a fill, took an eighth of its power at full load (run
top-cells-2).

Top structure
-------------

===================  ===========================================================================
Unit                 Contents as built
===================  ===========================================================================
``rcu_ingress``      Two-entry buffer registered next to the west pins. Rays go to the queue and
                     configuration packets to ``rcu_config`` in stream order. ``s_ray_tready``
                     comes from a flop and stays low behind a packet until the packet has acted,
                     and while a BIST started by the pin waits.
``rcu_config``       Decodes volume setup (0x01), BIST start (0x02) and counter report (0x03) and
                     drops any other opcode. Each packet waits for the registered cluster-idle
                     flag. A volume setup loads the volume registers, then invalidates every lane
                     and the L2 by a four-phase handshake. The top keeps a copy of the volume
                     registers beside each lane, loaded during the invalidation and in reset on a
                     clock of its own. Starts BIST from a packet or from a
                     rising ``bist_start`` with ``test_mode`` low, and drives ``bist_done``,
                     ``bist_fail`` and the BIST report record.
``rcu_ray_queue``    64x256 single-port SRAM (fakeram7_64x256) and a two-entry output buffer in
                     flops. A write wins over a read, and a ray bypasses an empty SRAM.
``rcu_dispatch``     A credit counter per lane, starting at RAYS. The head ray goes to the
                     lowest-numbered awake lane that is ready and has a credit, and the lowest
                     sleeping lane is woken only when no awake lane can take it. Each lane has a
                     ray data register of its own (descriptor bits 223:0), loaded as a ray is
                     sent to it, so that each stands beside its lane.
``rcu_xbar``         Sixteen request slots, one for each lane's four miss tags. Each bank picks a
                     slot a cycle, round robin, slots that finish a miss first because they free
                     its lock. Lookups and the 256-bit responses to each lane are registered.
``rcu_l2``           Two 256x256 banks (fakeram7_256x256), 64 direct-mapped blocks of 256 bytes,
                     bank by block bit 0, tags and valid bits in flops, four miss entries. A
                     lookup is granted only when its bank and the lane's response port are free
                     for the whole read. A set with a miss outstanding or a read in progress is
                     locked, and a second miss to it waits. Refill beats are paired into 256-bit
                     words. A burst with any ``rresp`` other than OKAY installs nothing and
                     answers its waiting requests with an error.
``rcu_refill``       AXI4 read master on ``clk_noc`` issuing 16-beat INCR bursts of 16 bytes, a
                     four-entry AR FIFO and an eight-entry R FIFO with Gray pointers
                     (``rcu_async_fifo``), the reset handshake, the burst counts and the drain.
                     ``rready`` is asserted only with room for every beat in flight.
``rcu_hit_merge``    Two-entry FIFO per lane against the lane's two record credits, round robin
                     over the lanes and the BIST report, the lane number written into counter
                     reports, and a two-entry output buffer. ``m_hit_tready`` steers only its
                     pointer and valid flops.
``rcu_bist_ctrl``    March C- engines for the two L2 banks together and for the queue, the lanes'
                     BIST starts, and the merged done and fail.
===================  ===========================================================================

Lane ports
----------

Every functional lane input is registered at the lane's port, and every lane
output comes from a register, so a top-to-lane wire has a whole cycle. The
exceptions are ``test_mode``, which holds the clock gates open in shift and is
static otherwise, and the scan ports. All lane ports are on the south edge.

======================  ====  =====  ===========================================================
Port                    Dir   Width  Description
======================  ====  =====  ===========================================================
``clk_core``            in    1      lane clock, from the top's lane clock gate
``rst_n``               in    1      synchronized ``rst_core_n`` from the top, a synchronous
                                     reset in the lane
``ray_valid``           in    1      one ray descriptor, a one-cycle pulse, sent only against a
                                     credit
``ray_data``            in    256    the descriptor
``ray_ready``           out   1      the lane is out of reset and accepts rays
``ray_credit``          out   1      one-cycle pulse for each slot that frees, and the top starts
                                     with RAYS credits
``hit_valid``           out   1      one record, a one-cycle pulse, sent only against a credit
``hit_data``            out   128    the record
``hit_ready``           in    1      one-cycle pulse returning a record credit, and the lane starts
                                     with 2
``l2_req_valid``        out   1      one-cycle request pulse
``l2_req_ready``        in    1      a level, high while the top accepts requests (its slots
                                     hold all four)
``l2_req_kind``         out   1      0 node (16 bytes), 1 brick (256 bytes)
``l2_req_addr``         out   40     byte address
``l2_req_tag``          out   2      miss entry
``l2_rsp_valid``        in    1      one response beat
``l2_rsp_tag``          in    2      miss entry
``l2_rsp_index``        in    3      word of the block, beats 0 to 7 of a brick or the one beat
                                     of a node, which holds its 32-byte L2 word
``l2_rsp_error``        in    1      error, which ends the request in one beat
``l2_rsp_data``         in    256    the word
``cfg_node_base``       in    40     volume registers, static while the lane is busy
``cfg_brick_base``      in    40
``cfg_root_ptr``        in    24
``cfg_step_shift``      in    4
``cfg_min_weight``      in    8
``cfg_cull_bound``      in    8
``busy``                out   1      the lane holds a ray, a miss, a pending record or credit, a
                                     report, an invalidation, a BIST run, or saw ``wake``
``wake``                in    1      asserted from the dispatcher's decision to send a ray to
                                     this lane until four cycles after the send
``inval_req``           in    1      four-phase handshake, in which the lane clears its
                                     node-cache valid bits and brick directory, then raises
                                     ``inval_ack`` until ``inval_req`` falls
``inval_ack``           out   1
``report_req``          in    1      a rising edge queues one counter report and clears the
                                     counters
``bist_start``          in    1      a rising edge starts the lane's March C-
``bist_done``           out   1      stays high until the next start
``bist_fail``           out   1      valid with ``bist_done``
``scan_en``             in    1      scan shift enable
``test_mode``           in    1      unregistered, forces the lane's clock gates on
``scan_in``             in    2      two scan chains
``scan_out``            out   2      0 in RTL, since the chains are stitched in layout
======================  ====  =====  ===========================================================

Lane structure
--------------

The lane runs a seven-stage ring used by both descent steps and samples. Each
ray has at most one operation in the ring, and its next operation issues in the
cycle after its write-back, so seven ready rays keep the ring full. The issue
pick lies inside this loop.

=====  ===========================================================  =================================
Stage  Descent step                                                 Sample
=====  ===========================================================  =================================
S0     round-robin pick of a ready slot, stack read address         pick, base brick and spanned axes
       (slot x 8 + level) when the last step left its node's cell,  registered
       distances to the child cell's faces and the reciprocal
       registered
S1     node-cache address from the stack, the stored pointer or     ``t + step``, one directory
       the root, child index, distances multiplied by the two       lookup a cycle (S1 holds and S0
       halves of ``r``                                              stalls a cycle for each extra
                                                                    brick), allocation, pins, fill
                                                                    waits, point-descent start
S2     node-cache read and tag compare in one cycle, the halves     bank addresses, brick-store read
       joined
S3     masks, malformed-node check, rank, child pointer, culling,   gather register (192 bits)
       earliest exit and new ``t``
S4     ``t`` multiplied by the two bytes of ``d``                   commit to the sampler, and the
                                                                    step's multiply at ``t + step``
S5     ``o + ((t d) >>> 13)`` as one sum, miss checks, containment  as for a step, and whether the
       in the path and the restart level                            position stays in the brick
S6     write-back and stack push                                    write-back of ``t`` and position
=====  ===========================================================  =================================

An operation is cancelled in the ring, and its ray issues it again, when its
node is not cached (a node miss is requested), a brick it needs is absent from
the directory (the ray then walks to that brick by point-descent steps, which
do not touch its stack), a brick is still filling, or a fill writes the node
cache or brick store in the cycle of its read. Fills always win the single port.
A leaf bit at levels 0 to 6, or a level-7 node whose leaf mask differs from its
valid mask, is malformed. S3 detects it and the ray ends with status error, so
bricks occur only under level-7 nodes.

The sampler (``lane_sampler``) takes a committed sample with its gathered
voxels and is a fixed-latency pipeline of 12 cycles: six lerp stages (a
difference and an interpolation for each axis), the crossing test against the
slot's previous sample, a four-stage divider and the depth sum. Its result
returns to the ray table in issue order. A slot is reused only when none of its
samples or misses is outstanding, and a ray that ends as a miss or error first
waits for its samples, so that a later crossing still wins.

Lane internal interfaces
------------------------

``lane_brick_store`` has read ports ``rd_en`` and ``rd_addr[8][8]`` (bank ``c``,
address slot x 8 + voxel bits 1), with data on ``rd_data[8][24]`` in the next
cycle. Its write port is ``wr_en``, ``wr_addr[8]`` (slot x 8 + record) and
``wr_data[192]`` (bank ``c`` in bits ``24c + 23 : 24c``). A write in a read cycle
wins, and ``rd_lost`` is high in that cycle.

``lane_sampler`` takes ``smp_valid``, ``smp_slot``, ``smp_t[20]``,
``smp_frac[24]`` (fz, fy, fx from high to low), ``smp_parity[3]`` (bit 0 of the
base voxel, z y x), ``smp_voxel[8][24]`` and ``smp_unobserved[8]`` by bank, and
``clear_valid`` with ``clear_slot`` when a ray is loaded into a slot, plus the
configuration ``cfg_step_shift`` and ``cfg_min_weight``. Twelve cycles later it
gives ``res_valid``, ``res_slot``, ``res_cross``, ``res_depth[20]``,
``res_dist[16]`` and ``res_weight[8]``. Depth, distance and weight are valid
only with ``res_cross``. Bank ``c`` holds voxel ``e = c xor parity`` of the
neighbourhood.

Wrappers
--------

Every SRAM sits behind ``rcu_sram_*``, with a BIST mux, its chip enable
asserted only on access, and the chip enable forced off while ``test_mode`` is
high. Clock gates sit behind ``rcu_clock_gate`` (``clk``, ``enable``,
``test_enable``, ``gated_clk``) on the kit's integrated clock-gate cell, and
synchronizers behind ``rcu_sync`` (two stages).

=====================  ==========================  ===========================
Wrapper                Macro                       Used by
=====================  ==========================  ===========================
``rcu_sram_256x32``    fakeram7_256x32             brick store banks, 8 a lane
``rcu_sram_256x128``   fakeram_256x128             node cache
``rcu_sram_64x64``     fakeregfile_64x64 (1R1W)    descent stack
``rcu_sram_64x256``    fakeram7_64x256             ray queue
``rcu_sram_256x256``   fakeram7_256x256            L2 banks, 2
=====================  ==========================  ===========================

A single-port wrapper has ``clk``, ``ce``, ``we``, ``addr``, ``wdata``, ``rdata``
(valid in the cycle after a read with ``ce``), then ``test_mode``, ``bist_en``,
``bist_ce``, ``bist_we``, ``bist_addr``, ``bist_wdata``. The 1R1W wrapper has
``ren``, ``raddr``, ``rdata``, ``wen``, ``waddr``, ``wdata`` and the BIST set
``bist_ren``, ``bist_raddr``, ``bist_wen``, ``bist_waddr``, ``bist_wdata``.

Sizes
-----

==================  ============  =====  ==========
SRAM                Size (um)     Count  Area (um2)
==================  ============  =====  ==========
fakeram7_256x32     8.36 x 42.0   8      2,809
fakeram_256x128     16.72 x 84.0  1      1,404
fakeregfile_64x64   8.36 x 28.0   1      234
lane                              10     4,448
fakeram7_64x256     33.25 x 46.8  1      1,556
fakeram7_256x256    33.25 x 84.0  2      5,586
top                               3      7,142
==================  ============  =====  ==========

RAYS was set from synthesis of the lane at SS, with registers kept and before
scan and placement (run lane-synth-rays): 41,071 cells at 6 rays, 43,811 at 7
and 45,761 at 8. Six rays come nearest to the 26,000-cell estimate, but six
rays never give seven ready rays, so the lane could not sustain one step or
sample per cycle and the sustained-rate goal could not be measured. RAYS is
therefore 7, with the 64x64 stack.

The outline is planned from that synthesis: 6,216 um2 of cells, plus the scan
flops, tap cells and about 5% of repair buffers, is about 7,320 um2, and with
the 4,448 um2 of SRAMs the core needs about 21,800 um2 at 54%. At 3:2 on the
site and row grid that is a core of 180.8 x 120.4 um inside a 1.08 um margin,
a die of 182.952 x 122.58 um. The lane fills 52.8% of the core after
placement and 54.6% once routed, by the placer's and sign-off's counts (run
release-1.5). The 837 signal pins take 80 um of the 183 um south edge at two
M5 tracks (0.096 um) a pin.

The top is four lane dies and three channels of 10.8 um (the limit is 12 um),
764.208 um, and with the margins a die of 766.368 um. A third of that on the
row grid gives a height of 255.42 um. The top's own logic comes to 38,736
cells at synthesis (run release-1.5), against the 16,000 estimate. The
difference is mainly storage in flops, about 7,900 bits with their load
multiplexers: the L2 tags and valid bits (1,728), the L2 fill words and beat halves
(1,152), the merge FIFOs and output buffer (1,280), the crossbar's response
registers (1,048), the R and AR FIFOs with the R capture register (1,365), and
the ingress, queue output and dispatch registers (1,282). Below the lane row
the core is 130.7 um high, about 99,900 um2, of which the top's SRAMs and
routed cells fill about 15%. The top's height is set by the 3:1 outline, not
by its logic.

Floorplan
---------

In the lane, all ten SRAMs sit flush with the north edge of the core, found by
master name (``flow/rcu_lane/macro_place.tcl``). Their pins are on the west
edge in R0 and on the east edge in MY, and every pin edge faces a channel of
logic. From west to east, the node cache (MY) and the stack (R0) face each
other across the descent channel, then the eight brick banks follow in pairs,
MY then R0, each pair facing across one of the sampler's gather channels.
Between pairs the banks stand back to back, 2.16 um apart. The five channels
share the rest of the width, about 16.0 um each in the present outline, and the
script stops below 8 um. The ray table, issue, miss logic and port registers
fill the south half next to the ports. The pins form four groups along the
south edge in the order of the top's port street: rays and the volume setup,
``clk_core`` and ``rst_n`` (at 42% of the width), L2 requests and responses,
then hits, control and scan.

In the top, the lanes stand in a row along the north edge in R0, west to east
by name, with their ports facing a 20 um port street. Under the street the
SRAMs follow the data. The two L2 banks face each other across a 40 um
crossbar channel at the middle (MY, then R0), since 20 um overflowed at global
route. The ray queue stands 20 um west of them (MY, pins facing east toward
the dispatcher), so that its head reaches the dispatch register beside every
lane in one cycle, which it did not from the west edge. The refill
engine takes the strip south of the banks and the hit merge the east edge.
``clk_core`` enters at the southwest corner, followed along the south edge by
the resets, ``clk_noc`` and the test pins. The refill port is on the south edge
under the L2 banks. Rays enter on the west edge and hits leave on the east
edge, both below the lane row.

Every macro keeps a 1.08 um halo free of standard-cell rows, and the channels
between the lanes, 8.64 um wide inside the halos, hold no rows, since no cell
can use them and each row piece there carried only two taps.

Clocking
--------

``clk_core`` enters at the southwest corner. The top's trunk starts with a
buffer at the pin, runs to the port street, east along it to the middle of the
lane row, and splits as an H to the four lane gates. Each lane gate is placed
in the street 3 um below its lane's clock pin, so the far lane is no later
than the near one. The trunk and the H are SLVT BUFx24 buffers about every
150 um, the least delay per um on M7 at double width, with the nets on M6 and
M7 at double width and spacing, kept from timing repair. Clock nets that reach
no register are routed on M6 and M7. The lane gates are sized up to ICGx4
SLVT, since each drives a whole lane's tree
(``flow/trombone_rcu/clock_trunk.tcl``, a hook ahead of the tree builder).
The top's own registers hang on a tap one buffer below the middle of the H,
and the tree builder makes only their trees and that of ``clk_noc``.

The top's clock gates are copied by region, each copy driving at most 200
registers within 60 um, and the copies hang on a tap beside the middle of
the H. Three kinds of register get copies of their own:

* Each SRAM has a copy of its gate at its clock pin, with no tree behind it,
  so it is clocked about one region tree earlier than the registers that
  write it. The SRAM views ask for 50 ps of hold at every input at both
  corners, and the SRAMs' input setup has room for the early clock.
* The registers that drive lane inputs form regions of their own, which the
  routed ECO delays to 560 ps at SS against 505 ps for the rest. A lane's
  input hold time counts the lane's own tree, about 80 ps at FF. The wires of
  the trunk and H to the lanes' pins keep their delay at FF, while the cells
  of the top's gate tap and region trees speed up, so without the delay these
  registers launch at about the time the lanes' pins are clocked.
* The registers of the dispatcher's per-lane data and of the L2 tags have
  gates of their own in the RTL, and are split by region like the rest.

Hold is repaired once, in the routed ECO, on extracted wires at both corners
with a 10 ps margin. The estimates after the tree and after global route
price the trunk's wide M6 and M7 wires at up to three times their extracted
delay, and repair on them padded the lane inputs for hold that the routed
layout does not need (run top-route-10).

Every lane pin is about 790 um of clock wire from the root (129 um north,
366 um east and 291 um along the H). Inside the lane, SLVT buffers and leaf
clusters of 30 sinks within 50 um keep the tree to five levels.

===============================================  ======  ========================
Insertion delay of ``clk_core`` at SS            Budget  Routed (run top-route-11)
===============================================  ======  ========================
port to a lane's clock pin, lane gate included   330 ps  383.7 to 387.2 ps
lane clock pin to the lane's registers           235 ps  162.4 to 193.8 ps
spare                                            30 ps
total, the specification's limit                 595 ps  546.5 to 581.0 ps
===============================================  ======  ========================

The top takes about 55 ps more than its budget and the lane about 40 ps
less, and the lanes' registers meet the limit through both levels. The
top's own registers are balanced to them at 505.6 to 581.4 ps, so the skew
over all ``clk_core`` registers of both levels is 75.8 ps against 100 ps.
These are late arrivals with the 5% derates, from ``make
check-clock-insertion`` on the routed hierarchy. ``clk_noc`` has a small
tree of its own in the refill region.

Timing budgets
--------------

The top's port budgets are the specification's, for input and output delay
alike, with a minimum delay of 0. They count from the mean clock arrival at
each interface's own registers (``at_mean_arrival``), which is the chip's
balanced clock, not from the ``clk_core`` port edge, so each interface's
registers stand in one tight cluster next to its pins.

=================================  ========  ===============
Interface                          Clock     Budget
=================================  ========  ===============
rays and packets (``s_ray_*``)     clk_core  380 ps
hit records (``m_hit_*``)          clk_core  420 ps
refill (``m_refill_*``)            clk_noc   500 ps
test ports                         clk_core  half the period
=================================  ========  ===============

Paths between the two clocks, which pass a synchronizer or a Gray-coded
pointer, and paths from the reset pins are limited to one ``clk_core`` period
without clock latency and have no hold check.

Every functional lane port is registered on both sides of the boundary, so a
path across it runs from a register in one level to a register in the other
within one cycle. After the 30 ps setup uncertainty 911 ps remain, and the lane
SDC splits them at the lane pin:

* The lane keeps 171 ps. An output spends about 55 ps in its register's
  clock-to-output at SS and about 9 ps in OCV, which leaves about 105 ps for the
  port buffer and the short wire from a register next to its pin. An input
  needs about 25 ps of setup instead and has about 135 ps for the same.
* The top gets 740 ps, the lane SDC's input and output delay. After a top
  register's setup (25 ps) or clock-to-output (55 ps) and 5% OCV, 650 to 680 ps
  remain for the top's wire and its repeaters. The longest such wire carries
  lane 0's hit records along the street to the merge at the east edge.

Skew between the lane's interface registers and the top's comes out of the
top's share. It is checked by flat timing of the routed hierarchy, which is
planned. The lane's test ports are unregistered and get half the period.

Power and IR
------------

Power is measured on the routed netlists of both levels with the activity of
three testbench runs, simulated on those netlists (``checks/power``).

==========  ===============================================  ==========================
Workload    Testbench run                                    Target
==========  ===============================================  ==========================
full load   ``workload``, four lanes at full rate, with      reference
            cross-brick gathers and refill
idle        ``idle``, clocks running between frames, no      standard-cell power at
            rays                                             most 15% of full load
one lane    ``one_lane``, one lane's worth of rays           at most 45% of full load
==========  ===============================================  ==========================

Rays are packed into the lowest-numbered awake lanes, so at one lane's load
only that lane's gate, the queue, the crossbar and L2, and the merge are on.

The idle and one-lane budgets rest on the clock gates and the SRAM chip
enables. The cluster is idle in a ``clk_core`` cycle in which all of the
following hold at its ports:

* every accepted ray has left its record, and ``m_hit_tvalid`` is low,
* ``s_ray_tvalid`` is low,
* no refill burst is outstanding (an AR taken without its ``rlast`` beat) and
  ``m_refill_arvalid`` is low,
* no BIST runs, from its packet or the rising edge of ``bist_start`` until
  ``bist_done`` rises, and ``test_mode`` is low,
* neither reset is asserted, and
* the bound for falling asleep has passed since the last of these conditions
  failed and since the last record, configuration packet, rising
  ``bist_done`` or reset. The interface specification gives this bound as 100
  cycles in every case (*Trombone-RCU interface*, section Lanes).

An SRAM's chip enable may be asserted only in a cycle in which the SRAM is
read for a request, written, or run by BIST. A clock gate may be enabled only
under the conditions of its row in the table of section Clock gating, and by
``test_mode``. In an idle cycle every one of the 43 SRAMs and 63 gates below
must be off: its enable pins are low at the rising edge of the ungated clock
of its domain, which is ``clk_noc`` for the refill engine's ``clk_noc`` gate and
``clk_core`` for the rest. This holds for the unit gates inside a sleeping lane
too, although their clock has stopped.

=====================  =====  ===================  =====================================
Cell                   Count  Pins that are low    Used as
=====================  =====  ===================  =====================================
fakeram7_256x32        32     ``ce_in``            brick banks, eight a lane
fakeram_256x128        4      ``ce_in``            node cache, one a lane
fakeregfile_64x64      4      ``ren_in``,          descent stack, one a lane
                              ``wen_in``
fakeram7_64x256        1      ``ce_in``            ray queue
fakeram7_256x256       2      ``ce_in``            L2 banks
ICGx1_ASAP7_75t_R      63     ``ENA``, ``SE``      ``u_icg`` of every ``rcu_clock_gate``:
                                                   in each lane the seven ray slots, the
                                                   ring, the gather, the brick directory,
                                                   the miss entries and the node-cache
                                                   valid bits; at the top the four lanes,
                                                   the four dispatch data registers, the
                                                   queue, the L2 tags, the crossbar and
                                                   L2, the configuration copies, the
                                                   refill engine in each domain and the
                                                   hit merge
=====================  =====  ===================  =====================================

The testbench derives the idle state from the ports and checks the rule in
every idle cycle of every run. Each SRAM model checks its own enables against
that state, so the check runs wherever the models stand in for the SRAMs: on
the RTL, on the flattened netlist of the mutant runs and on the routed
netlists. The testbench that sign-off runs may not reach inside the design, so
the clock gates are checked by a file that is bound into the kit's gate cells
(``ICGx1_ASAP7_75t_R``, and ``ICGx4_ASAP7_75t_SL`` for the routed top's lane
gates) and compiled only by ``make check-idle-gates``, which runs all twelve
runs with it in the project's simulator. The routed top netlist copies its
gates by region, so a netlist run checks more gates than the RTL's 63, each
copy under its own name. Each run prints its idle cycles and the number of
SRAMs and gates checked, and a run with idle cycles and no SRAM to check
fails, as does a run of ``make check-idle-gates`` with no gate to check.
``make check-idle-bad`` runs the idle run on three copies of the RTL: one that
keeps brick bank 5 of every lane enabled, one that keeps the ray queue's SRAM
enabled, and one that keeps every lane's miss-entry gate enabled. Each must
fail, naming exactly those cells.

The specification allows a static drop of 3% per rail at 1.25 times full-load
power. Drop scales with current, so that is 2.4% at full load, divided as 0.8%
inside a lane and 1.6% at the top, per rail, because the drops of the two
levels add. The kit's SRAM models are abstract, so the drop analysis uses the
specification's SRAM power estimates and every drop figure is an estimate:
1.5 mW for a 256x32 or the stack, 3 mW for the node cache and 5 mW for an L2
bank or the queue, which is 16.5 mW a lane and 81 mW for the cluster.

======  ====================================================================
Layer   Power grid
======  ====================================================================
M1, M2  rails on every row, both levels
M5      0.12 um straps at 2.7 um pitch in a lane and 5.4 um at the top,
        dropping onto the SRAMs' M4 supply bars
M6      0.288 um straps at 5.4 um pitch, which are a lane's supply pins
M7      0.544 um straps at 10.752 um pitch, top only, dropping onto the
        lanes' M6, and a band of six VSS and VDD pairs 0.072 um apart on
        each lane's centre line
M8      1.7 um straps 1 um apart, each rail every 5.4 um, a VSS and a VDD
        strap 1.35 um either side of each pair of a lane's M6 straps
M9      4 um straps 1 um apart, VDD and VSS in turn, each rail every
        10 um, a VDD strap's centre 2.5 um east of each bump column and a
        VSS strap's 2.5 um west of it, each 16 um pad feeding the two
        straps of its rail under it
======  ====================================================================

The bumps stand on a 50 um array, one site in each 50 um square, which VDD
and VSS share in a checkerboard. The 15 columns are centred on the die, and
the 5 rows stand from (33.184, 43.42) um as far north as a pad allows,
since the lanes along the north edge draw about 85% of the power. Every
column carries both rails. Each
rail therefore has a bump every 100 um along a row and along a column, and
its nearest bumps stand on the diagonals, 71 um apart.

Sign-off's drop check joins each lane's supply pins at one node and feeds a
lane's whole current, about 91 mA a rail, at the middle of each M6 strap. The
M7 band and the M8 rows over the lanes' M6 rows take that load to M9. The
lanes' centre lines lie 23.8 to 42.6 um past a multiple of 50 um, so every
centre line is within 9.4 um of a bump column of each rail, and M9, which
covers the whole die, carries the current north and south to the bumps of
that column and its neighbours. The M7 pairs across the whole lane serve the
lane's real current, which is spread over its cells.

Test
----

Every rising-edge flop except the first stage of each synchronizer becomes a
muxed-D scan flop after the floorplan (``flow/scan_swap.tcl``), and the chains
are stitched by place after the first placement (``flow/scan_stitch.tcl``). A
lane has two chains. The top has eight, and chain ``k`` is a top segment
followed by chain ``k mod 2`` of lane ``k / 2``, whose scan output drives the
top's ``scan_out[k]``. The top's scan flops are spread over the chains by x,
west to east, so each segment lies near the lane that it feeds. The
``clk_noc`` flops come first in every chain. Within a chain the flops behind
each clock gate, and the ungated ones, follow each other as one group, and a
lockup latch (DLLx1), clocked by the group it leaves, stands wherever a chain
passes to the next group, so that the skew between the gates' trees cannot
break hold in shift. Every segment ends on a ``clk_core`` flop before its
lane.

Memory BIST runs March C- (ten operations an address) over all 43 SRAMs
through the BIST mux in each wrapper. In each lane the nine 256-word SRAMs run
together with the stack beside them, and at the top the two L2 banks run
together with the queue beside them. The lanes and the top run at once, so a
run is 10 x 256 = 2,560 operations plus the start, the compares and the
invalidation, about 2,600 cycles. BIST is started by a configuration packet or
by a rising ``bist_start`` with ``test_mode`` low, waits until the cluster is
idle, and ends with every cache invalidated and the queue empty.

Functional ECOs
---------------

A fault found after a release is fixed on that release's routed top, so that
the signed-off lanes, clock tree and placement are kept and only a few cells
and nets change. The release's RTL, testbench, model and layout scripts stay
as they are, so that ``make`` still rebuilds the released databases. The RTL
change and the tests for it are patches in ``eco/``, which ``make
eco-sources`` applies to a copy under ``build/eco``. The copy is synthesized
with the release's script and settings, and the synthesized netlists of the
release and of the copy are simulated from the same random states to find
by name every register whose next state changed (``make eco-registers``).

The ECO stage (``eco/functional_eco.tcl``) then edits the release's final
top database:

1. Every placed cell is locked.
2. For each changed register, the cells of its old next-state cone that no
   other logic reads are removed, and the new cone is copied from the
   patched synthesis, joined to the existing registers' outputs by name.
   A port's value is taken from the net of its buffer tree nearest the
   register.
3. A register whose change is confined to one input term of a long,
   timing-critical cone keeps its routed cone, and only the pins on that
   term are moved onto a new gate that computes the new term.
4. Each new cell is placed at the weighted mean of the pins that it joins,
   with a register's output counted three times so that the register's own
   net stays short. The fill cells around each place are taken out, and
   the new cells are legalized with every other cell locked.
5. The touched nets lose their wires and are routed again incrementally,
   antennas are checked and repaired, the gaps are refilled and the supplies
   reconnected. Timing is repaired only on the touched paths, and only if
   they miss.

The result goes through the release's final stage in a work folder of its
own. An ECO has its own sign-off configuration, with the top's limits and
setup, a ``[frozen]`` table that starts at the release's final top and keeps
its ports, pins, pin order, outline, clock tree, placement and the M8 and M9
supply layers, and its own targets: at most 40 cells added and 40 removed,
no cell moved, at most 1% of the nets routed again, and 10 ps of setup and
hold slack in every mode and corner. Equivalence is proved twice, against the
patched synthesis by sign-off and against the patched RTL by the project's
own proof. Once the RTL carries an ECO's fix, its scripts and patches stay in
``eco/`` but leave the build and CI, and run only at the commit that the
README names.
