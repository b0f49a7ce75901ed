Trombone-RCU design review
==========================

The implementation plan was reviewed against the requirements before design
work started, by working concrete cases through it step by step and
recomputing its budgets. Each row below is a case that broke the plan, and the
plan now carries the fix. Rows R1 to R11 come from that review, and rows S1 to
S5 from a later reading of the plan's reset, clock-gating and sampler rules. A
high severity means a lost or wrong record, a hang, a protocol violation or a
missed limit. A row marked "passes" names testbench runs, by their ``+test``
argument, that pass on the committed RTL under ``signoff run --only
design,bench``. A row marked "open" or "planned" is not yet covered.

===  ========================================  ========  ========================================  ===============================
Id   Failing case                              Severity  Fix                                       Covering test or run
===  ========================================  ========  ========================================  ===============================
R1   An idle lane's gate is off when a reset   high      Gates are forced on in reset. The         passes: ``reset_core``,
     or a volume setup arrives, so the next              invalidation handshake holds each lane    ``review_a``, ``backpressure``
     ray runs on stale slots and the old                 clock until the lane acknowledges.
     volume's nodes. A lane that drains with             ``busy`` covers pending records and
     ``m_hit_tready`` low gates off with                 credits, and the minimum reset covers
     ``hit_valid`` high.                                 synchronizers, port registers and gates.
R2   A reset of one domain alone puts the      high      Either reset resets both sides of each    passes: ``reset_core``,
     refill FIFOs' Gray pointers out of step.            FIFO through a two-way handshake.         ``reset_noc``, ``reset_both``
     With write pointer 16 and read pointer              ``arvalid`` and ``rready`` stay low
     10, beats 0 to 9 are read again, and a              until both sides are out of reset.
     pointer falling from Gray(10) to 0 can
     be sampled as 15. ``rready`` stays high
     while its reader is in reset.
R3   ``rst_noc_n`` alone forgets four waiting  high      Per-ID burst counts on ``clk_noc``        passes: ``reset_core``,
     misses, so their lanes stay busy for                survive ``rst_core_n`` and are drained    ``reset_noc``
     ever. ``rst_core_n`` alone lets old                 to ``rlast`` before a new AR. After
     bursts return, and a new miss on the                ``rst_noc_n`` the L2 requests every
     same ID takes the old block's data.                 waiting miss again.
R4   A directory keyed by pointer cannot name  high      The directory is keyed by brick           passes: ``review_b``,
     a neighbour brick under another level-7             coordinate. A missing neighbour is found  ``workload``,
     node. Eight rays gathering at corners               by a point descent of the same ray.       ``directory``
     need 56 neighbours against 24 free                  Bricks of a gather are pinned, and eight
     slots, so FIFO replacement livelocks.               slots are kept for the oldest waiting
                                                         ray.
R5   A block from an SLVERR burst stays in     medium    No block is installed from a burst with   passes: ``errors``
     the L2. A level-7 node in it with a                 any ``rresp`` other than OKAY. A level-7
     non-leaf child pushes to slot x 8 + 8,              child must be a brick, and a violation
     the next slot's root entry, and another             ends the ray with status error.
     ray's hit goes wrong without a sign.
R6   With address = pointer x 16 for a         medium    Node and brick regions with their own     passes: ``workload``
     256-byte brick, adjacent bricks overlap             bases, 16 x pointer and 256 x pointer,
     by 240 bytes and a brick can straddle               children ranked within their own kind.
     two L2 blocks.
R7   A lane has a node read granted at bank 0  medium    A request is granted only when the        passes: ``review_b``
     and a brick read at bank 1 in one cycle.            lane's response port is free in its
     ``l2_rsp_*`` has one port and no ready,             return cycles.
     so a word is lost.
R8   Lane 0 misses block X and lane 2 misses   medium    A set with a miss outstanding or a read   passes: ``review_b``
     X + 64 in the same set. The second                  in progress is locked, and a second miss
     refill lands about 17 cycles after the              to it waits.
     first, while lane 0's eight-word read
     can take 24, so its last words come
     from X + 64.
R9   Every lane clock pin is about 700 um of   high      Trunk and H on M7 and M6 at double width  passes: the latest register at
     clock wire from the southwest root, at              and spacing, buffers in the port street,  581.4 ps and the skew 75.8 ps
     least 332 ps repeated on M6 and M7, or              the tree builder's clock RC set to those  at SS through both levels
     372 ps with the lane gate. With 235 ps              layers. Budget 330 ps at the top, 235 ps  (top-route-11, own check)
     in the lane that is 607 ps against 595.             in the lane, 30 ps spare.
R10  Counted from the clock port edge, with    medium    Budgets count from the mean clock         passes: sign-off's clocks and
     top registers at about 565 ps, a 420 ps             arrival at each interface's registers,    sdc items at both levels
     output budget leaves 491 ps for data                which form one tight cluster.             (release-1.5)
     that arrives at about 688 ps, and input
     hold fails by about 200 ps.
R11  At one lane's throughput, round-robin     medium    Rays are packed into the lowest-numbered  passes: ``one_lane`` (lanes 1
     dispatch puts about two rays in each                awake lane with a free slot, and another  to 3 issue nothing), and
     lane, so all four lane gates stay on and            lane is woken only when the awake lanes   one-lane power is 40.05% of
     one-lane power exceeds 45%.                         are full.                                 full load on the routed
                                                                                                   netlists (release-1.5)
S1   The dispatcher decides to send while a    high      ``wake`` is held from the decision to     passes: ``review_a``
     lane's ``busy`` is still high. ``busy``             send, to an awake lane too, until four
     falls, the gate suppresses the edge that            cycles after the send, and the lane's
     would take ``ray_valid``, and the ray is            ``busy`` includes the registered
     lost.                                               ``wake``.
S2   A ray is reported as a miss at            high      A ray ends as a miss or error only after  passes: ``review_b``
     ``t_end`` while its last sample, which              all its samples have returned, and a
     holds the crossing, is still in the                 slot is reused only when nothing of it
     12-stage sampler.                                   is outstanding.
S3   A reset of one domain alone does not      high      A reset request of either domain forces   passes: ``reset_core``,
     reach the other side of the refill                  the refill and L2 gates on in both        ``reset_noc``
     FIFOs while that side's clock is gated              domains until the handshake completes.
     off.
S4   ``rst_core_n`` alone withdraws an AR      high      The presented AR stays in a ``clk_noc``   passes: ``reset_core``
     that the router has not accepted, which             register that ``rst_core_n`` does not
     breaks AXI4.                                        clear until it is accepted. It is
                                                         counted, and its burst is drained.
S5   A leaf bit at levels 0 to 6 has no        medium    Bricks occur only under level-7 nodes. A  passes: ``errors``
     defined meaning, and the brick directory            leaf bit at a higher level makes a node
     cannot represent such a brick.                      malformed, and the ray ends with status
                                                         error.
===  ========================================  ========  ========================================  ===============================

The review also recomputed these and found them sound: 43 SRAMs (four lanes of
ten and three at the top), the 1R1W stack and its 64 and 128 entries, the brick
record of 8 x 24 + 64 bits that fills the eight banks in one cycle, eight
distinct banks for any gather across bricks too, the L2's 16 KB as 64 blocks of
one 16-beat burst each, and the IR split of 2.4% into 0.8% and 1.6%.
