mutants-1: mutant draw of both levels
=====================================

``signoff run --only design,bench,mutants`` was run on both levels with the
twelve testbench runs (about 11 s of simulation together). The draw is the
sign-off command's default one.

.. list-table::
   :header-rows: 1

   * - Level
     - All modules (bar 26 of 30)
     - Control logic (bar 14 of 20)
   * - rcu_lane
     - 25 of 30 (23 before the ``directory`` run)
     - 18 of 20
   * - trombone_rcu
     - 25 of 30 (23 before)
     - 20 of 20

The first draw left seven survivors at each level. The ``directory`` run
(corner gathers under slow, reordered refills, bricks entered straight from
large empty cells, trees at the top of the address space) and a back-pressure
phase that fills every lane and the queue buffer caught four of them: a wrong
cell size in the exit step, a wrong directory victim, a crossbar address bit
and the ray queue's bypass. The directory victim is caught by one seed only.

Of the survivors, these change nothing that reaches a port, by reading the
logic: the node-cache hit under a fill collision (masked by the collision
flag), the bound level in sample mode (only compared with 0), the reservation
for the oldest ray (it only delays that ray, and the directory always regains
room), the BIST engine's reset value of ``last_check`` (cleared by the next
start), SRAM reads while idle, the divider's hold path, and the dispatcher's
wake hold (the lane gate stays on through the port register's own hold). A
lane BIST compare stuck at pass cannot be shown without a faulty SRAM.

Two survivors are reachable and not yet caught: the directory room denial,
whose branch no run takes, and the last directory entry taken as free while it
fills, which needs about 31 replacements during one slow fill. Both levels stay
one short of the bar, and stand in ``signoff/pending``. The next step is a run
that keeps more than 24 directory entries pinned while fills are slow.

Coverage of the top's RTL over the same runs: lines 99.2% (1,904 of 1,920),
branches 98.3% (751 of 764).
