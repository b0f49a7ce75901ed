mutants-3: the idle state checked, and a test or a reason for every survivor
=============================================================================

Release 1.2 (commit d1e2445) passed sign-off's mutant and coverage checks
with survivors and uncovered points left. This record answers each of them on
the released RTL, which stays as it is: only the testbench, the SRAM
simulation models, the documents, the sign-off configuration's coverage
exclusions and the file order of the power check's simulations changed. No new test failed on the released RTL, so no ECO was
needed.

Runs
----

Each sign-off run is ``signoff run signoff/LEVEL.toml --only
design,bench,coverage,mutants -j 7`` in the development build, with its own
``--out``.

.. list-table::
   :header-rows: 1

   * - Run
     - Draw
     - ``trombone_rcu`` all (bar 26 of 30)
     - control (bar 14 of 20)
     - ``rcu_lane`` all
     - control
   * - release-1.2
     - default
     - 27 of 30 (2 equivalent)
     - 20 of 20
     - 26 of 30 (2 equivalent)
     - 17 of 20 (2 equivalent)
   * - m3-a, commit b9666ce
     - default
     - 29 of 30 (2 equivalent)
     - 20 of 20
     - 28 of 30 (2 equivalent)
     - 17 of 20 (2 equivalent)
   * - m3-b, commit e2086b4
     - default
     - 29 of 30 (2 equivalent)
     - 20 of 20
     - 28 of 30 (2 equivalent)
     - 18 of 20 (2 equivalent)
   * - release-1.3, commit 00baf3c
     - default
     - 29 of 30 (2 equivalent)
     - 20 of 20
     - 28 of 30 (2 equivalent)
     - 18 of 20 (2 equivalent)

Coverage in runs m3-a, m3-b and release-1.3 is 100% of lines and branches at both levels (1,918
lines and 740 branches at the top, 1,070 and 419 at the lane), against 99.48%
and 98.79% at the top and 99.81% and 99.28% at the lane in release-1.2.

The idle state
--------------

Survivors 23 and 31 of the top changed only power. Survivor 23 held the chip
enable of lane 3's brick bank 5 on (``rd_en`` stuck at 1 in ``rd_en |
wr_en``), and survivor 31 held the ray queue SRAM's chip enable on whenever
``test_mode`` is low. Every SRAM output is used only in the cycle after a real
read, so every record stayed the same, and no run looked at an enable.

The plan (section Power and IR) now defines the idle state at the ports and
requires every one of the 43 SRAMs and 63 clock gates to be off in it. The
interface (section Lanes) gives the 100-cycle bound for falling asleep after
a volume setup, a counter report, a BIST run and a reset too, where it gave
one only after a lane's last record. A scratch build that paused after each
event measured 9 to 10 cycles after a volume setup, 7 after a report, 0
after BIST and 13 after a reset.

The testbench derives the idle state from the ports (``tb/rcu_idle_monitor.sv``).
A first version bound a check into the SRAM models and the clock gate cells.
Sign-off's design check rejects that, because the bench may not reach inside
the design::

    FAIL  design       13 of 14 items passed, 5 s
            fail bench/inside: 8 places where the bench reaches inside the design: tb/rcu_idle_check.sv:208 bind fakeram7_256x32, ...

Each SRAM simulation model now checks its own enables against the idle
state, under a define of the bench's idle package, as the models already
took their stuck-bit faults. Synthesis never reads the models, so the
layouts are unchanged. The gates are checked by ``tb/rcu_idle_gates.sv``,
bound into the kit's gate cells and compiled only by ``make
check-idle-gates``, which runs all twelve runs with it in the project's
simulator. Sign-off's own runs therefore check the SRAMs and not the gates.

``make check-idle-bad`` runs the idle run on three copies of the RTL, each of
which must fail and name exactly the cells with the bad enable. The brick
store has no lane number, so its copy holds bank 5 on in every lane, and
the miss-entry gate copy holds that gate on in every lane::

    [217489] ERROR: idle: SRAM trombone_rcu_tb.dut.u_lane0.u_brick_store.g_bank[5].u_sram.u_macro is on at clk_core cycle 2313 in idle stretch 1, 100 cycles after the last activity: ce_in 1
    [217489] ERROR: idle: SRAM trombone_rcu_tb.dut.u_queue.u_sram.u_macro is on at clk_core cycle 2313 in idle stretch 1, 100 cycles after the last activity: ce_in 1
    [217489] ERROR: idle: clock gate trombone_rcu_tb.dut.u_lane0.u_miss.u_miss_gate.u_icg is on at clk_core cycle 2313 in idle stretch 1, 100 cycles after the last activity: ENA 1 SE 0

A build without the models' check, and a gate run with no gate bound, fail
as they must::

    [10416365] ERROR: idle: 4003 idle cycles, but no SRAM model checks its enables
    [10416365] ERROR: idle: 4003 idle cycles, but the check is bound to no clock gate

In run m3-a sign-off caught survivor 23 and survivor 31 with ``test=idle,seed=2``.
No SRAM or gate of the released RTL was found on in an idle cycle.
``make check-idle-gates`` checked, in each run, 43 SRAMs and 63 gates:

.. list-table::
   :header-rows: 1

   * - Run
     - Idle stretches
     - ``clk_core`` cycles
     - ``clk_noc`` cycles
   * - idle
     - 2
     - 4,003
     - 3,770
   * - review_a
     - 25
     - 1,599
     - 1,504
   * - reset_core, reset_noc, reset_both
     - 4 each
     - 1,007 each
     - 947 to 949
   * - one_lane
     - 3
     - 205
     - 193
   * - workload, bist, errors, backpressure, review_b, directory
     - 1 each, at the end
     - 101 each
     - 95 each

The workload sends its frames back to back, so it has no idle stretch
between frames. No run reaches idle right after a volume setup or a BIST
run, because rays follow at once, so those two bounds rest on the scratch
measurement. An earlier version of the check ran the idle run on release
1.2's routed netlists in the project's simulator, with 43 SRAMs and 147
gates (the top's gate copies by region and its four ICGx4 lane gates), and
passed. The check picks the refill engine's ``clk_noc`` gate by its instance
name, so a renamed gate would be sampled on the wrong clock.

The other survivors
-------------------

Top 2, lane 2's directory entry 0 pinned with entry 1
    The drawn change is one slot's test of ``victim == 0`` in entry 0's pin
    update, with ``victim[0]`` stuck at 0, so allocating entry 1 also pins
    entry 0 for that slot. (Mutants-2 described it as entry 5 left unpinned,
    which is another change.) A pin only keeps a resident entry from being
    chosen for replacement, so the change can move which brick is replaced
    and when, never the data that a sample reads. A copy of
    ``lane_brick_map.sv`` with the change in every slot of every lane passed
    every run with the same records. Ten runs gave the same output in every
    cycle, and two differed in refill order and timing (backpressure: 1,734
    ARs against 1,728 and 89,110 cycles against 84,268; review_b: 3,082
    against 3,151 and 77,415 against 79,530). The interface gives no
    replacement order for the directory, and a port rule short of that exact
    order cannot tell the change from the design. It stays a survivor. This
    does not answer it with a test, because outputs do differ in timing.

Lane 10, a node-cache read under a fill collision
    ``read_q`` loads ``rd_en`` without ``~fill_en``. The changed hit flag
    differs only when the collision flag ``rd_lost`` is high in the same
    cycle. It feeds only ``s3_hit``, which loads with ``s3_lost``, and its
    three readers are masked by ``s3_lost``. A scratch testbench that wrote
    every output of both clocks in every cycle gave the same trace in all
    twelve runs with the change. It stays a survivor, as equivalent at the
    ports.

Lane 24, the last directory entry evictable while it fills
    ``evictable`` of entry 31 reads its state with bit 1 stuck at 0, so a
    filling entry whose ray has dropped its pin can be replaced, and the late
    fill then writes over the new brick. The directory run now ends with a
    phase that counts lane 0's directory entries from a volume setup, with
    fills of chosen bricks held at the memory. Entries 0 to 29 are filled,
    entry 30 gets a held brick for the senior ray and entry 31 one for a
    younger ray that drops its pin, then 31 rays on new bricks wrap the
    replacement pointer before the fills are released. With the change::

        ERROR: ray 1468: status miss, expected hit; got id 1468 miss (raw 0x000000000000000010000000000005bc); expected id 1468 hit depth 0x00042 (0.258) distance -13 weight 50

    Caught by ``test=directory,seed=12`` (run m3-a).

Lane 27, the bound level of a sample, 3 instead of 7
    The level reaches the outputs only through stages 4 to 6, where stage 5
    compares it with 0 (3 and 7 agree) and stage 6 reads it only under
    ``s6_from_sample``, which masks it for a sample. All twelve runs gave the
    same outputs in every cycle. Changing the other word of the same
    multiplexer (an initial step's level) fails the workload run, which
    confirms the drawn word. It stays a survivor, as equivalent at the
    ports.

Lane 29, the tag of a filling entry 8 read as 0
    A ray that finds entry 8 filling waits on miss tag 0 instead of the
    fill's own tag. The same phase gives entry 7 a held brick on tag 0 and
    entry 8 one on tag 1, releases the first, and sends a second ray to
    entry 8's brick before releasing the second. With the change the ray is
    never woken::

        ERROR: filling entry 8, second ray woken by its fill: not drained after 20000 cycles: 0 beats queued, 1 rays without record: 1478

    Caught by ``test=directory,seed=12`` (run m3-a).

Lane 91, the stack March engine's last compare set in reset
    The change makes the stack engine's ``finished`` pulse once just after
    reset. The flag it sets is read only while a BIST runs, and a BIST start
    clears it, and no start can come in the first cycle after the reset,
    because the lane's start register is reset with it. All twelve runs gave
    the same outputs in every cycle. The interface (section Memory BIST) now
    says that after ``rst_core_n`` both BIST pins read 0 and no BIST report
    is sent until a run started after the reset has ended, and the bist run
    checks this after power-up and after four core resets (in a run by pin,
    after a passed run, after a failed run and in a run by packet). A copy of
    the configuration block whose ``bist_fail`` keeps its value through
    reset fails it::

        ERROR: reset after a failed BIST: bist_done 0 bist_fail 1 in cycle 0, with no BIST run ended since the reset

    The mutant stays a survivor, as equivalent at the ports.

Lane 101, the senior flag read for another slot
    The change reads the senior flag of the requesting slot with bit 1 of
    the slot number stuck at 1 (``senior_padded[s1_slot]`` in
    ``lane_gather``), so a ray in slot 0 or 1 takes the flag of slot 2 or 3.
    The oldest ray then counts as a younger one and may not take the eight
    directory entries kept for it. Records stay correct, and only the
    oldest ray's record can come later. The interface (section Lanes) now
    states the reservation as a rule at the ports: while at most three rays
    of a lane wait on bursts that the router holds back, those bursts never
    delay the lane's oldest ray. A phase at the end of the directory run
    holds the level-7 nodes of lane 0's three oldest rays and the corner
    brick of the youngest, lets the three younger rays wait on held corner
    bricks one by one, so that 24 entries are held, and then returns the
    oldest ray's node. On the released RTL its record leaves 436 cycles
    later in the project's simulator. With the change::

        ERROR: reserve: oldest ray of lane 0 without record 6000 cycles after its node returned, while younger rays wait on held bricks

    Caught by ``test=directory,seed=12`` (run m3-b). The phase first
    failed on the released RTL as well, because the held-fills phase before
    it turns off the reordering of bursts, so a held burst stopped every
    burst behind it. The phase now turns reordering on itself.

Lane 111, the directory invalidation held through the acknowledge
    The change holds ``inval`` while ``inval_ack`` is high too. The top
    raises the request only with the cluster idle (a volume setup) or after
    BIST, when no ray is taken or dispatched and no miss is outstanding, and
    the first cycle has already cleared the directory and the node-cache
    valid bits. The extra cycles clear registers that are already clear. All
    twelve runs, and the new bist phases, gave the same outputs in every
    cycle. It stays a survivor, as equivalent at the ports.

The output comparisons above used scratch copies of the testbench outside
the repository, which hashed or wrote every output port on both clocks in
every cycle, valid or not. The arguments for 10, 27, 91 and 111 are read from
the RTL and backed by those runs, not by a proof.

Coverage
--------

Six of the nine points that release 1.2 left uncovered at the top, and all
three at the lane, are now reached, each by a phase whose records the model
checks:

* The saturating arms of ``lane_descend`` (lines 262 and 398): a phase at the
  end of ``review_a`` sends a ray that samples until ``t`` plus a step passes
  2^20, with ``t_end`` above the descriptor rule, and two rays with short
  directions that leave an empty cell past 2^20. All three end as misses. The
  interface (section Ray descriptor) now says what a descriptor outside the
  rules gives.
* The malformed-node arm of a point descent (line 452): the ``errors`` run
  breaks the level-7 node of the cell beside a ray's path, so only the ray's
  first gather reads it and the ray ends with an error.
* The L2's ``error_match`` and the crossbar's ``ANSWER_ERROR`` and
  ``CODE_ERROR`` arms: the ``errors`` run sends a ray to lane 1 at offsets of
  24 to 43 cycles after lane 0's AR for a block in error, and fails unless
  the ARs a trial go from one to two inside the sweep
  (``11111111112222222222``). The interface (section Ordering and shared
  resources) now says that such a request may get the error or read memory
  again.

Three points cannot be reached from any input and are excluded in the top's
sign-off configuration, each with its reason: the ``OP_DROP`` arm of
``rcu_config``'s opcode case in WAIT_IDLE, the else arm of ``record_ready``
in BIST_RECORD, and the default arm of ``rcu_fifo_reset``'s state case. An
exclusion matches a line's text, so the one on ``if (record_ready) begin``
also takes that line's reached arm out of the count. The arguments are read
from the RTL, not proved.

A second draw
-------------

The draw of commit e2086b4, once every survivor of the default draw above
was answered, was run again with another seed (``signoff run
signoff/LEVEL.toml --only design,bench,mutants --seed 2 -j 7``, run s2-a).
Its score is recorded here as it came, before any test was written for it.
Every test below was written for this draw, after run s2-a. Run s2-b is the
same draw with those tests in. In it the lane's survivor 31 still lived,
because the drawn change flips the victim of entry 1 alone, where the first
test had flipped every entry's, and run s2-c followed the corrected test.
The release configuration keeps the default draw.

.. list-table::
   :header-rows: 1

   * - Run
     - ``trombone_rcu`` all (bar 26 of 30)
     - control (bar 14 of 20)
     - ``rcu_lane`` all
     - control
   * - s2-a, commit e2086b4
     - 23 of 30 (1 equivalent), below the bar
     - 17 of 20 (1 equivalent, 1 set aside and redrawn)
     - 26 of 30 (2 equivalent)
     - 18 of 20 (3 equivalent)
   * - s2-b, commit f9d2fcf
     - 26 of 30 (1 equivalent)
     - 19 of 20 (1 equivalent, 1 set aside and redrawn)
     - 28 of 30 (2 equivalent)
     - 20 of 20 (3 equivalent)
   * - s2-c, commit 00baf3c
     - 26 of 30 (1 equivalent)
     - 19 of 20 (1 equivalent, 1 set aside and redrawn)
     - 29 of 30 (2 equivalent)
     - 20 of 20 (3 equivalent)

The top's draw at this seed falls below its bar, 23 of 30 against 26. This
measures the bench as it stood after the default draw's survivors were
answered: the default draw's score alone overstated it. The survivors of run
s2-a and their answers follow. A mutant's number is its number in that
draw. Sign-off mutates the top's flattened design, so several of the top's
mutants sit in one lane or one slot only.

Caught by a new test
~~~~~~~~~~~~~~~~~~~~

Top 2, a miss entry released while its slot replays
    The crossbar's hold on an L2 miss entry reads the state of slot 5 for
    slot 4 (lane 1, miss tag 0), so while that slot replays after its fill
    the entry is free, and a rival miss in the same L2 set can evict the
    block before the replay reads it. The block is then read from memory
    again. Records stay correct. The interface (section Ordering and
    shared resources) now states that every request waiting on a block's
    burst is served from that burst, so the block is read once for all of
    them. A phase of ``review_b`` holds lane 0 full on a held brick, lets a
    lane-1 ray wait on a second held brick, sends thirteen rays on four
    other bricks of the same L2 set into lanes 1 and 2, and counts the ARs
    of the watched block. With the change, in Verilator::

        ERROR: set conflict wait: block 0x0aa809d5 read 3 times from memory, expected once, since its one ray waited on its burst

    Caught by ``test=review_b,seed=11`` (run s2-b).

Top 14, bit 7 of lane 0's cull bound lost
    Every scene with noisy bounds had a cull bound under 128, and the
    scenes with a bound of 255 had none. A phase at the end of
    ``one_lane`` sets up a volume with a cull bound of 0xC0 and 40% noisy
    bounds, and sends lane 0 only the 24 rays whose records the model
    changes at a bound of 0x40. In the project's simulator::

        ERROR: ray 235: status miss, expected hit; got id 235 miss (raw 0x000000000000000010000000000000eb); expected id 235 hit depth 0x004da (4.852) distance -3 weight 42

    Caught by ``test=one_lane,seed=3`` (run s2-b).

Top 18, the ingress's packet hold inverted
    The drawn change inverts the whole input of ``packet_held_q``, so the
    flag toggles every cycle and ``s_ray_tready`` rises two cycles after a
    packet is taken, while the packet still waits. Order is kept and every
    record stays correct, but the interface's rule that ``s_ray_tready``
    stays low while a packet waits was checked by no run. The bench now
    checks it at the ray port in every run, and the reset runs begin with a
    ray before any volume setup, with a counter report and five more beats
    queued behind it. The interface (section Configuration packets) now
    says what such a ray gives. Five runs fail with the change, the first
    with::

        ERROR: s_ray_tready is high 2 cycles after a counter report packet was taken, while 1 of the 1 rays accepted ahead of it have no record; expected low until the packet has acted

    Caught by ``test=reset_core,seed=4`` (run s2-b).

Top 102, the node base loaded by any packet
    The lanes take the node base only when a volume setup or a BIST run
    invalidates them, so only the value loaded in a BIST run can show. The
    interface asked for a new volume setup after BIST, so no legal input
    could show it. The released RTL keeps the volume registers through BIST
    and ignores the bits of a packet outside its opcode and fields, and the
    interface (sections Configuration packets and Records) and the
    integration notes now say so. A phase of the ``bist`` run sends a
    counter report and a BIST packet with bits 255:8 filled with 0xA5, then
    16 rays with no new volume setup. With the change::

        ERROR: ray 36: status miss, expected hit; got id 36 miss (raw 0x00000000000000001000000000000024); expected id 36 hit depth 0x0043d (4.238) distance -9 weight 115

    Caught by ``test=bist,seed=7`` (run s2-b).

Top 108, the BIST controller's done flag inverted
    The flag then toggles while no run starts or ends, so every BIST result
    comes one cycle late with the same values. The interface gave only
    "about 2,600 cycles". Its Memory BIST section now defines a quiet
    cluster and gives the exact edge (2,577 after the edge that samples
    ``bist_start`` high) at which ``bist_done`` and ``bist_fail`` change,
    so that a tester can strobe them. A phase of the ``bist`` run drives
    and samples the pin on falling edges, because the two simulators
    resolve a change at the rising edge a cycle apart. With the change::

        ERROR: BIST pin on a quiet cluster: bist_done rose at edge 2578 with bist_fail 0, expected edge 2577 with bist_fail 0

    Caught by ``test=bist,seed=7`` (run s2-b).

Lane 20, the issue always picking the lowest slot
    Records stay correct and only their timing changes: two rays in slots
    0 and 1 that sample at brick corners keep the issue busy, so a ray in a
    higher slot waits until one of them ends. The interface (section
    Lanes) now states the round-robin issue as a bound at the ports: a ray
    that takes ``T`` cycles alone takes at most ``T + 8k (T / 7 + 1)``
    cycles beside the other ``k`` rays of its lane while no ray waits for
    memory. A phase at the end of ``one_lane`` times a short ray alone
    (186 cycles) and beside two long corner-sampling rays (405 cycles,
    bound 834). With the change::

        ERROR: issue turns: expected the short ray's record within 834 cycles of acceptance beside two long rays, seen after 2035 (186 alone)

    Caught by ``test=one_lane,seed=3`` (run s2-c).

Lane 29, slot 1's seniority against a ray in slot 0
    The change inverts ``older[0][1]`` in slot 1's seniority term, so the
    oldest ray in slot 1 loses its reserved directory entries while a
    younger ray waits in slot 0. The directory run's reserve phase now runs
    a second round with a short first ray in slot 0, so that the oldest ray
    sits in slot 1 and the youngest waits in slot 0. With the change::

        ERROR: reserve, oldest in slot 1: expected the record of lane 0's oldest ray (slot 1) while the corner bricks are held, none 6000 cycles after its node returned

    Caught by ``test=directory,seed=12`` (run s2-c).

Lane 90, slot 6 reloading its reciprocal
    Slot 6 loads its reciprocal direction from the lane's load register at
    every write-back, and that register holds the last ray sent to the
    lane. Slot 6 is used only with slots 0 to 5 full, and no run put a ray
    of another direction beside it. A phase at the end of ``one_lane``
    gives slot 6 a ray in the x-y plane that waits on a held node while
    rays along z are sent to the lane. With the change, in Verilator::

        ERROR: ray 237: status miss, expected hit; got id 237 miss (raw 0x000000000000000010000000000000ed); expected id 237 hit depth 0x0886b (136.418) distance -3 weight 13

    Caught by ``test=one_lane,seed=3`` (run s2-c).

Lane 31, the replacement wrapping to the wrong entry
    When no evictable entry lies at or above the replacement pointer and
    entry 1 is the lowest evictable one, the drawn change gives the miss
    entry 9 instead. If entry 9 is filling, the new brick goes into it, and
    the older fill later lands over it under the new key. The held-fills
    phase of the directory run now ends with a wrap case: entries 0, 9 and
    31 hold held fills through two laps of one-brick rays, the next miss
    wraps to entry 1, and a copy of the wrapped ray, chosen so that its
    record differs on entry 9's brick, follows once the fills land. The
    first version of the case wrapped to entry 0, which the drawn change
    leaves alone (run s2-b). With the change, in the project's simulator::

        ERROR: ray 1586: status miss, expected hit; got id 1586 miss (raw 0x00000000000000001000000000000632); expected id 1586 hit depth 0x00116 (1.086) distance -9 weight 53

    Caught by ``test=directory,seed=12`` (run s2-c).

Lane 112, a directory entry's tag written on every directory clock
    With no entry evictable the victim is entry 0, and the change writes a
    free miss tag over the tag of entry 0's fill, so a ray that then finds
    entry 0 filling waits on a tag that has no burst. The interface
    (section Lanes) now states that a ray needing a brick already being
    fetched goes on when that burst returns, even after all 32 entries were
    held, with no later traffic. A phase at the end of the directory run
    holds all 32 entries of lane 0 with held fills, sends a copy of the ray
    on entry 0's brick and releases the bursts. On the released RTL its
    record leaves 584 cycles after the release. With the change::

        ERROR: held directory: ray 1666, on the brick held in entry 0, without record 3000 cycles after the held bursts were released, expected its record once that brick returned

    Caught by ``test=directory,seed=12`` (run s2-c).

    Both directory cases reach their state by counting allocations in the
    directory's present replacement order, which the interface does not
    fix. Only the two mutants show that they reach it.

Left as survivors
~~~~~~~~~~~~~~~~~

Top 4, one directory entry of lane 3 never pinned for slot 0
    The drawn change removes the pin of entry 23 for slot 0 in lane 3
    alone. No input was found that gives a wrong sample, because no other
    lookup can run between a gather's last lookup and its read, and a
    replaced entry is rewritten only when its fill arrives. What remains is
    a possible delay of lane 3's oldest ray. A phase that put directory
    pressure on lane 3 alone was tried and removed: on the released RTL it
    left rays waiting for over 60,000 cycles, and it never reached entry
    23. It is not answered by a test.

Top 16, lane 1's slot-2 clock gate on the inverted clock
    The slot's registers then load half a cycle early. In the RTL
    simulation this changes only which of two point descents allocates a
    brick, so addresses and ARs come in another order or a cycle apart in
    five of the twelve runs, with every record the same. The interface
    leaves the order of memory reads free, so no rule at the ports tells
    it from the design. In silicon it is a timing fault at a clock gate,
    which sign-off's timing checks cover. It is not answered by a test.

Top 26, lane 2's L2 response left out of its port hold
    A response reaches a lane only for an open miss entry, so the lane's
    busy flag is already high in the three cycles that the hold would
    cover. A comparison of every output port of both clocks was identical
    in all twelve runs, and a scratch copy of the hold without the response
    term never differed from the real enable in any lane and cycle. No
    output can differ.

Top 29, L2 bank 1 walked with address bit 7 inverted in BIST
    The March test then visits bank 1's words in a permuted order, still
    with every write and read on every word. The bench's fault is a stuck
    bit at one address, found in the same way, and stuck bits at addresses
    0, 127, 128 and 255 of bank 1 gave identical outputs. Only coupling or
    decoder faults could tell the orders apart, and the SRAM models have
    none. No output differs in the twelve runs.

Top 92, the queue's seen flag reset to 1
    BIST completes only after the L2's 256 words as well as the queue's 64,
    and every part of the run is at a fixed offset from its start on
    ``clk_core``, so the flag never makes a run end early or late. Outputs
    were identical in all twelve runs, and with stuck bits planted in the
    queue SRAM every BIST still failed, including the first after a core
    reset. No output differs.

Lane 8, the stack written in every BIST cycle
    Each read of the March test is followed by a write of the same value
    at the same address, the last element writes 0 over words that are 0,
    and the register file model returns the old word on a read and write
    of one address in one cycle. Outputs were identical in all twelve runs
    and in four runs with a stuck bit planted in each lane's stack, in both
    simulators. No output differs.

The comparisons above used scratch copies of the testbench outside the
repository that wrote every output port on both clocks in every cycle, in
the project's simulator (lane 8 also in Verilator). The arguments are read
from the RTL and backed by those runs, not by a proof.

Limits of the bench
-------------------

The twelve runs took 16.7 s together (walltime of the runs' logs) in
sign-off's bench check of run m3-a, 14.8 s at commit bf0fac3 and 16.2 s in
run s2-b, against the 40 s limit. The workload run's stimulus is
unchanged, and its figures (``bench_cycles`` 21,641, ``issue_pct`` 100,
``lane_issue_pct`` 83.67) are those of release 1.2. The new phases of the
one-lane run come after its power window (256.9 to 56,198 ns), which is
unchanged.

The power check's simulations listed the SRAM models ahead of the
testbench, so the idle check's define did not reach them and every RTL run
of the power check failed with ``no SRAM model checks its enables``. They
now come after it, as in the bench's own runs. The power check then gave
4.95% at idle and 39.47% for one lane on the development build's routed
netlists, as in release 1.2.

The directory's open rules
--------------------------

The directory phases (held fills, reserve and held directory) and the
full-directory phase were run on release 1.3's RTL and testbench in the
project's simulator, each time with one source replaced by a scratch copy
outside the repository. Run d-1 is the whole ``test=directory,seed=12``. Run
d-2 runs each phase alone, through a scratch copy of the testbench that adds
one test name for each phase and changes nothing else. The mutant copies
were written from the descriptions above, so they may differ from the drawn
changes in detail.

.. list-table::
   :header-rows: 1

   * - Copy
     - d-1
     - d-2 full directory
     - d-2 held fills
     - d-2 reserve
     - d-2 held directory
   * - released
     - pass
     - pass
     - pass
     - pass
     - pass
   * - entries taken from 31 down, wrapping to the highest
     - pass, every phase's cycle count the same
     - pass
     - pass
     - pass
     - pass
   * - lowest free entry first, no pointer
     - watchdog at 400 us
     - pass
     - pass
     - pass
     - pass
   * - kept bricks replaceable (pins ignored)
     - watchdog at 400 us
     - 6 rays without record
     - pass
     - pass
     - pass
   * - no entries kept, every ray takes the last
     - pass
     - pass
     - pass
     - pass
     - pass
   * - entries kept from every ray, the oldest too
     - fail
     - pass
     - pass
     - fail, both rounds
     - fail
   * - ray placed in the highest free slot
     - pass
     - not run
     - not run
     - pass
     - not run
   * - lane 24, released order
     - fail
     - pass
     - fail
     - pass
     - pass
   * - lane 24, lowest free entry first
     - not run
     - not run
     - pass
     - not run
     - pass
   * - lane 24, entries from 31 down
     - not run
     - not run
     - pass
     - not run
     - pass
   * - lane 112, released order
     - fail
     - pass
     - pass
     - pass
     - fail
   * - lane 112, lowest free entry first
     - not run
     - not run
     - pass
     - not run
     - pass
   * - lane 112, entries from 31 down
     - not run
     - not run
     - pass
     - not run
     - pass
   * - second draw's lane 29, lowest free slot
     - not run
     - not run
     - not run
     - fail, second round
     - not run
   * - second draw's lane 29, highest free slot
     - not run
     - not run
     - not run
     - pass
     - not run

Only the lane 24 copy gave a wrong record. The expected results of
the phases therefore rest on the rules that the interface (section Lanes)
now states: a sample keeps its bricks until it reads them, a waiting ray
with no older ray waiting keeps them too, a ray on a filling brick goes on
when its burst returns, and the oldest ray may take the eight kept entries.
Without the pins the full-directory phase left six rays without record
after 400,000 cycles, with 14,197 ARs by the watchdog (run d-2). With the oldest ray refused the kept
entries, both reserve rounds and the held-directory phase failed::

    ERROR: reserve: expected the record of lane 0's oldest ray (slot 0) while the corner bricks are held, none 6000 cycles after its node returned
    ERROR: held directory, oldest ray on every entry: 4 rays without record after 6000 cycles

The replacement order, the entry that a new brick takes and the slot that a
new ray takes are left out of the interface. Entry and slot numbers are seen
nowhere at the ports, and the mirrored order gave the same cycle counts in
every phase of run d-1. The order itself shows only in timing and in which
blocks are read again, and a later revision may want another order for
performance. The interface now says that none of the three is specified.

Weaknesses left
---------------

* The idle check runs on the clock gates only in ``make check-idle-gates``,
  in the project's simulator. Sign-off's own runs check the SRAMs alone.
  No run reaches idle straight after a volume setup or a BIST run, so those
  bounds rest on a scratch measurement.
* The default draw's top 2, and the second draw's top 4 and top 16, change
  only the timing or order of reads and records, and no test answers them.
* The survivors called equivalent at the ports (default draw: lane 10, 27,
  91, 111; second draw: top 26, 29, 92 and lane 8) rest on scratch
  comparisons of every output and on arguments read from the RTL, not on a
  proof.
* A rising edge of ``bist_start`` seen in the last state of a run started
  by the pin, two to three cycles after ``bist_done`` rises, is dropped,
  because that state clears the pending request after the edge detector
  sets it. This was found by reading the RTL. No run drives the pin there,
  no test was written for it, and the interface does not name the window.
* The held-fills and held-directory phases reach their entries (31, 8, the
  wrap to entry 1, and entry 0 filling with every entry held) by counting
  allocations in the present replacement order, which numbers entries from
  0 after a volume setup and wraps to the lowest entry that is neither
  filling nor held. The interface leaves that order open, so on another
  order both phases pass without reaching those entries. Lane 24 and lane
  112 were caught on the released order and missed with the lowest free
  entry first or with entries taken from 31 down (runs d-1 and d-2). No
  port shows which entry a brick took, so the phases cannot check that they
  reached it.
* The reserve phase's second round puts the oldest ray in slot 1 through
  the lane's choice of its lowest free slot, which the interface also leaves
  open. With the highest free slot the phase passes and lane 29 of the
  second draw is missed (run d-2).
* The reserve and held-directory phases hold 24 entries only because each
  younger ray waits while no older ray waits, youngest first, and so keeps
  its bricks. That rule is now stated, but a design that kept fewer bricks
  for waiting rays would pass both phases with more room for the oldest ray.
* No phase checks that a younger ray is refused the eight kept entries. In
  the reserve phases every ray that takes an entry has no older ray
  waiting, and a copy in which every ray may take the last entry passed the
  whole directory run (run d-1). The interface's rule that the lane's oldest
  ray is never delayed is checked only where no younger ray competes.
* The directory run's time limits check a speed that the interface does not
  give. With the lowest free entry replaced first every record stayed
  correct, but the full-directory phase took 2.4 to 3.2 times as long, with
  6,246 ARs against 2,399 (run d-2), and the whole run outran the bench's
  400 us watchdog (run d-1).
* The count of kept entries is taken a cycle late, so a younger ray can take
  one entry more after the count falls to eight. This was found by reading
  the RTL. The interface said "eight or fewer" before and now names the
  cycle, and no test reaches that cycle on purpose.
* The issue-turns bound is loose, about 4.4 times a ray's time alone, so it
  catches a ray held back until a longer one ends, not a milder unfairness.
* The two simulators build different scenes from the same seed, so a phase
  can pick other rays in each, and a mutant may be caught in one and not
  the other (lane 90 failed ``reset_noc`` in the project's simulator only).
* The exclusion on ``if (record_ready) begin`` also takes that line's
  reached arm out of the coverage count.
