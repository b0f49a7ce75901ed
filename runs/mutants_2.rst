mutants-2: SRAM models as macro models, and tests for the top's survivors
=========================================================================

Both design descriptions listed the SRAM simulation models (``rtl/macros``)
among the design's RTL files. Sign-off read them as design logic, so its
mutant run flattened them into the mutated netlist and drew mutants inside
them. No bench could then plant a fault in one SRAM, and the rule that sets
aside a change to a kit RAM's pins while idle found no RAM.

The SRAMs are hard macros, and the configuration says so in three places.
Each level's sign-off configuration gives every SRAM a ``[[macro]]`` with its
model, the design descriptions name them under "macros", and synthesis
already leaves ``rtl/macros`` out. Sign-off simulates a macro by its
``[[macro]]`` model, and its guide to levels asks for a memory inside a
hardened block to have its ``[[macro]]`` at both levels. The models
therefore left "files" at both levels and stay as ``[[macro]]`` models. The
deep stack's register file (``fakeregfile_128x64``, unused with seven rays)
gained its ``[[macro]]`` at both levels, and the lane's configuration gained
the top's two SRAMs, which its bench simulates around the lane.

Sign-off now boxes the 43 SRAMs in the mutated netlist (``mutants/boxes.v``)
and includes the models in ``bench/models.sv``, which it compiles after the
bench packages. The fault package ``tb/rcu_sram_fault_pkg.sv`` joined the
bench's file list, so its define reaches the models in every sign-off run.
The project's own RTL simulations take the models from the level's sign-off
configuration (``tb/bench.mk``, the four-state RTL run) or from the macro
lists (the power runs).

Runs
----

Each run is ``signoff run signoff/LEVEL.toml --only
design,bench,coverage,mutants`` with the default draw, in the development
build. Before is release-1.0 (``build/signoff`` of its checkout).

.. list-table::
   :header-rows: 1

   * - Run
     - ``--out``
     - ``trombone_rcu`` all (bar 26 of 30)
     - control (bar 14 of 20)
     - ``rcu_lane`` all
     - control
   * - release-1.0
     - ``build/signoff/LEVEL``
     - 25 of 30
     - 20 of 20
     - 27 of 30
     - 17 of 20 (2 equivalent)
   * - models out of "files" (commit 512a0c3), BIST sweep in the bist run
       (commit 6535891)
     - ``build/so_top_1``, ``build/so_lane_1``
     - 26 of 30 (2 equivalent)
     - 20 of 20
     - 26 of 30 (2 equivalent)
     - 17 of 20 (2 equivalent)
   * - lane packing in the one_lane run (commit 774aabc)
     - ``build/so_top``, ``build/so_lane``
     - 27 of 30 (2 equivalent)
     - 20 of 20
     - 26 of 30 (2 equivalent)
     - 17 of 20 (2 equivalent)

The second run started at commit 512a0c3, and the bist run's sweep was
written while it started. Its design, bench and coverage checks compiled the
bench of 512a0c3, and its mutant runs that of 6535891. The top's mutant check
of the last run::

    PASS  mutants      2 of 2 items passed, 1275 s
            note: survivor 2 (all): rtl/lane/lane_brick_map.sv:194: u_lane2.u_brick_map.victim[0] stuck at 0 in 'victim == 5'(e)', ...
            note: survivor 23 (all): rtl/lane/lane_brick_store.sv:30: u_lane3.u_brick_store.rd_en stuck at 1 in 'rd_en | wr_en', ...
            note: survivor 31 (all): rtl/common/rcu_sram_64x256.sv:23: 'bist_en ? bist_ce : ce' stuck at 1 in '~test_mode & (bist_en ? bist_ce : ce)', ...

The draw still comes from each expression's text. At the top, 27 of the 30
mutants of release-1.0 keep their text under new numbers. Two that lay inside
the models (15 and 27) and one at a macro's data pin (17) left the draw, and
five came in (1, 28, 29, 30 and 31). The 20 control mutants are the same. At
the lane, 24 of 30 and 18 of 20 keep their text, and most of those that left
lay inside the models or named their nets.

Coverage over the same runs is 99.5% of the top's lines (1,910 of 1,920) and
98.8% of its branches (733 of 742), and 99.8% and 99.3% at the lane. The
twelve runs took 23.4 s together in the top's last run, with
``directory`` the longest at 5.8 s.

The top's survivors
-------------------

Numbers are those of the new draw, with release-1.0's in brackets.

20 (21), lane 1's brick bank compare stuck at pass
    The bist run now plants a stuck bit in each of the 43 SRAMs in turn and
    runs BIST once for each, alternately by packet and by pin, with a clean
    run before, between the groups and after. One planted fault would not
    do, because ``bist_fail`` and the BIST report give one bit for all 43
    SRAMs, so a stuck compare shows only when its own SRAM fails. The sweep
    is the task that ``make check-bist-faults`` runs, and adds about one
    second to the bist run. Caught by ``test=bist,seed=7``.

13 (12), the dispatcher's wake hold of lane 2 follows lane 3's
    The interface gave no rule for packing rays onto lanes, although the
    one_lane run already checked that a light load stays in lane 0. The rule
    is now in the interface (Lanes), with a 100-cycle bound on a lane falling
    asleep. A monitor bound into a scratch build measured at most 13 cycles
    over the twelve runs, after the later of the lane's last record and the
    last report record, ready low or ``bist_done`` rising. The one_lane run
    gained a phase that fills lanes 0 and 1 with rays waiting for a slow
    brick, gives lane 2 short rays and lane 3 one slow ray, and offers six
    long rays once lane 2 is asleep. Each lane must then count at least the
    samples of the rays that the rule gives it. With the change in a copy of
    the RTL, lane 2 took five of the six long rays::

        ERROR: packing: lane 3 issued 2438 cycles, fewer than the 4310 samples of the rays it should hold

    Caught by ``test=one_lane,seed=3``.

2 (1), lane 2's directory entry 5 left unpinned when allocated
    No test. A filling entry is kept from eviction by its state, so the
    change only lets the entry go after its fill and before its ray comes
    back to it. The ray then fetches the brick again from the L2, and its
    record is unchanged. With the change in all four lanes of a copy of the
    RTL, eleven runs gave the same output cycle for cycle. The directory
    run's third full-directory round finished 161 cycles sooner, with 10
    fewer refill bursts over the run (25,234 against 25,395 cycles, 3,147
    against 3,157 bursts). A bound on latency or refills that the design
    meets therefore cannot fail this change, and the interface gives none.

23 (24) and 31 (new), a chip enable held on while idle
    No test. Lane 3's bank 5 and the ray queue's SRAM (outside test mode)
    then read while idle, and each SRAM output is taken only in the cycle
    after a real read. Both changes together in a copy of the RTL, in every
    bank of every lane, gave the same output in all twelve runs, cycle for
    cycle. Sign-off did not set them aside as idle RAM pins, because its
    analysis of each ran out of time (``mutants/proofs/spread23.log`` and
    ``spread31.log`` are empty).

17 (18), the divider's divisor register loading while idle
    Proved equivalent by sign-off now that the SRAMs are boxes, and replaced.

The lane's survivors
--------------------

The lane keeps its bar with 26 of 30 and 17 of 20, and no new test was
written for it. Its survivors are 10 (a node-cache read under a fill
collision, dropped by the collision flag), 24 (the last directory entry
taken as free while it fills, reachable but needing about 31 replacements
during one slow fill), 27 (the bound level in sample mode, 3 instead of 7,
only compared with 0), 29 (the tag of a filling entry 8 read as 0), and in
control logic 91 (the BIST result's reset value), 101 (the senior flag
read for another slot) and 111 (the directory invalidation held through
the acknowledge). 29 and 111 were not analysed further.

Own checks and CI
-----------------

``make check-bist-faults check-bist-faults-bad check-directory-bad
bench-monitor`` passed in 54 s, in the simulator with four threads. The bad
inputs fail as before, and ``bench-monitor`` reads ``lane_issue_pct`` 83.58 and
0.054 point descents per sample, as in workload-2. The RTL part of
``make check-four-state`` and the RTL power run of the idle workload found the
models and passed. Their netlist parts were not run, because this build has
no layout.

``make ci CI_CORES=4 THREADS=4 NETLIST_THREADS=4`` passed at commit 16d4c17 in
1,636 s, with four cores in place of CI's eight. Its sign-off steps took
760 s for the top and 572 s for the lane, and gave the same mutant figures as
the runs above.

Not checked
-----------

No whole sign-off run was made, so gatesim did not run. Its runs now
compile the fault package too, and the BIST sweep then plants faults in the
SRAM models around the netlists. The instance names of the final netlists
(``\u_brick_store.g_bank[4].u_sram.u_macro``) hold the parts that the
sweep looks for, but no run has shown it.

Later change to the one_lane run
--------------------------------

The packing phase's set-up assumed that the slow brick, refilled 5,000
cycles late, was still pending when lane 2's short rays had finished. The
project's own simulator, in the RTL run of the power check, draws another
scene from the same seed, whose short rays waited for the slow brick's L2
set, and that run failed (``packing: the slow brick was no longer pending
when the short rays had finished``). The slow brick is now held until the
long rays have been offered, its block lies in an L2 set that no warm block
uses, and the phase checks that no slow ray has finished when the short
rays have (commit 440b16b). Both simulators then pass the run. The
mutant figures above come from before that change; release-1.1 gives those
after it.
