eco1-bench: the BIST pin edge around the rise of bist_done
==========================================================

The interface's Memory BIST section now gives the effect of a ``bist_start``
edge in every case. A pin edge at edge ``D``, at which ``bist_done`` rises on a
pin-started run, starts a second run with ``bist_done`` falling at ``D + 3``
and rising at ``D + 2,577``. An edge while a packet-started run waits or runs
is always followed by a run by the pin, and a ray taken before ``s_ray_tready``
falls must leave its record before a run starts.

The bist run (``+test=bist +seed=7``) has two new phases in the ECO's bench
patch, so no run list changed. The edge sweep repeats for every offset from -4
to +4: a BIST packet, with a ray, a counter report and a ray waiting behind it,
then a pin edge at that offset from the packet run's ``D``, then a pin edge at
the same offset from the ``D`` of the run by pin that follows. The packet runs
at odd offsets fail on a stuck bit in the ray queue's SRAM, so that
``bist_fail`` changes as well. For each offset the phase checks the number of
runs, the edges at which ``bist_done`` and ``bist_fail`` change, the edge of the
BIST report and the first beat after each run, that no run starts while a ray
taken before it has no record, and every record and report. The second phase
checks that ``test_mode`` at edge 1 and the core reset drop an edge, beside the
first edges that start a run.

Runs
----

Each simulator run is the bist run with the patched bench. The project's
simulator ran through ``make check-eco-bench`` and ``make check-eco-bench-bad``,
and Verilator through ``signoff run signoff/trombone_rcu_eco1.toml --only
lock,design,bench -j 4`` after ``make eco-sources``. For release 1.3's RTL the
same sign-off command ran on a scratch configuration in the build folder,
whose design description points the RTL back at ``rtl/``.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Simulator
     - Result
     - Failing offsets
   * - eco1-bench-rel-a
     - release 1.3
     - project's
     - BENCH FAIL, 3 errors (``check-eco-bench-bad`` passes)
     - +0 after a pin run, +1 after both
   * - eco1-bench-rel-b
     - release 1.3
     - Verilator
     - BENCH FAIL, 3 errors
     - +0 after a pin run, +1 after both
   * - eco1-bench-eco-a
     - release 1.3 and the ECO's RTL patch
     - project's
     - BENCH FAIL, 3 errors (``check-eco-bench`` fails)
     - +1 after both
   * - eco1-bench-eco-b (sign-off run eco_bench_3)
     - release 1.3 and the ECO's RTL patch
     - Verilator
     - BENCH FAIL, 3 errors, and the other eleven runs pass
     - +1 after both

On release 1.3's RTL the project's simulator reports::

    ERROR: BIST edge sweep, offset +0 after a pin-started run (bist_done rose at edge 79934,
      edge at 79934): expected 1 run to follow, saw 0 runs, changes 79934:10
    ERROR: BIST edge sweep, offset +1 after a packet-started run, the run by pin that follows:
      bist_done fell at edge 86564 while ray 95, taken at edge 86563, had no record
      (record at edge 92018); expected the run to wait for it
    ERROR: BIST edge sweep, offset +1 after a pin-started run: not checked, because the run
      by pin before it failed

Verilator gives the same three lines at other edge numbers (77350, and 83133
for ray 95). Offset +0 is the fault that ECO 1 fixes. The FINISH state clears
the pin request at ``D + 1`` in the same cycle as the edge detector sets it,
and the clear wins.

Offset +1 is a second fault, and the ECO's RTL patch leaves it in. With the
patch the project's simulator reports::

    ERROR: ray 95: status miss, expected hit; got id 95 miss (raw 0x...5f); expected id 95
      hit depth 0x01028 (16.156) distance -54 weight 47
    ERROR: BIST edge sweep, offset +1 after a packet-started run, the run by pin that follows:
      bist_done fell at edge 89185 while ray 95, taken at edge 89184, had no record
      (record at edge 91763); expected the run to wait for it

The stream's hold is the registered pin request, so ``s_ray_tready`` is still
high in the cycle before edge 2 and a beat is taken at edge 2. The state
machine has entered WAIT_IDLE by then, and it reads a ``cluster_idle`` flag
registered one cycle before the beat arrived. The run therefore starts at edge
3 with the ray in the ray queue, and the ray is walked through the March and
gives a wrong record (a miss for a hit here). At offset +1 the waiting ray
lands on edge 2 of the new request. The same happens for a ray offered at edge
2 after any pin edge on an idle cluster, so it is a fault of release 1.3 as
well and not only of the ECO.

As a trial, the patched ``rcu_config.sv`` was given
``hold = pin_pending_q | (pin_q & ~pin_prev_q & ~test_mode)``, which takes the
stream at edge 1. The bist run then passed in the project's simulator with all
nine offsets, and all twelve runs passed in Verilator (sign-off run hold_trial,
bench 16 of 16 items). The ECO's RTL patch now carries that hold term, so ECO 1
fixes both faults (run eco1-bench-eco-c below, and the bench check of sign-off
run eco1-signoff-1 in ``runs/eco1_layout.rst``).

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Simulator
     - Result
   * - eco1-bench-eco-c
     - release 1.3 and the ECO's RTL patch with the hold term
     - project's, ``make check-eco-bench``
     - BENCH PASS, all nine offsets after both kinds of run
   * - eco1-bench-rel-c
     - release 1.3
     - project's, ``make check-eco-bench-bad``
     - fails with exactly the three lines above, as the target expects

Bench time
----------

Verilator walltimes come from the run logs of sign-off's bench check.

.. list-table::
   :header-rows: 1

   * - Sign-off run
     - bist run (s)
     - other eleven runs (s)
     - bench check (s)
   * - eco_bench_3, the ECO's RTL patch
     - not reported (the run failed)
     - 17.1
     - 79
   * - hold_trial
     - 3.8
     - 15.4
     - 80

The twelve runs take 19.2 s in the trial, under the 40 s budget. The bench check
figure includes building the bench. In the project's simulator the bist run
takes 8 to 12 s of walltime with four threads, its build included.

Not run
-------

* The project's simulator ran only the bist run with the patched bench. The
  other eleven runs ran in Verilator only.
* The cycle-exact fall at edge 3 after an edge at ``D + 1`` or later is not
  checked, because a ray or a packet always waits in the sweep at those
  offsets.
* The sweep's pin-started runs always pass, so ``bist_fail`` changes only on
  packet-started runs.
* The idle monitor ends its BIST window when ``bist_done`` rises, so it misses
  the run that an edge at ``D`` or ``D + 1``, or an edge during a packet-started
  run, starts. In the sweep a beat is always offered during such a run, which
  keeps the monitor busy, but a lone back-to-back pin run would have the idle
  check see the SRAMs enabled.
* ``check-eco-bench-bad`` accepts ray record errors between the offset +0 and
  offset +1 errors, because the ray that is walked through the March at +1 may
  or may not give a wrong record.
* Only seed 7 was run.
