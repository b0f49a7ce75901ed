eco1-equivalence: the routed top against its RTL
================================================

``make eco-equivalence`` proves a routed top netlist equal to its RTL. The
lanes and the SRAMs are compared at their pins, ``scan_en`` is held at 0, the
scan outputs are left out of both designs, and both clocks and both resets
are named. The resets are held for 32 cycles, as the interface specification
asks in its section on resets, because the top resets synchronously behind
its synchronizers and clock gates and two cycles leave most registers unset.
``test_mode`` is left free, since the proof holds without a constant on it
and then also covers the forced clock gates and the masked BIST pin. Each
lane's ``scan_in`` is connected to the top's ``scan_in`` bits again, as in the
RTL, which is sound because the lane ignores ``scan_in`` while ``scan_en`` is
low and the lanes are compared at their pins. The lanes are read from their
slow Liberty view, as in the top's synthesis, whose stages guide the search.

The runs eco1-equiv-1 to -9 below are on release 1.3's routed top (its
``final/trombone_rcu.v``), with release 1.3's synthesis stages and the lanes'
slow view copied into the build folder, since the ECO's routed top did not
exist yet. Each used four threads, under the equivalence check's wall budget
of 900 s. Run eco1-equiv-10 is the proof of the ECO's routed top.

Cause and fix
-------------

The first proofs of the routed top ended without an answer. The clock tree
splits 10 of the top's 15 clock gates into 84 copies, one for each region,
and the timing repair rebuilt the enables of 21 copies from other logic. The
search then found no relation between the registers and used up its budget
(exit 2). The checker's own options for copied clock gates did not help
(run eco1-equiv-4, with the tools README).

The netlist copy now merges each copy back into its gate. A copy's clock has
to come from its gate's clock through buffers, which the netlist script
checks. Its enable and test enable are shown as outputs of two side
netlists, which a second proof compares register by register before the
proof against the RTL.

.. list-table::
   :header-rows: 1

   * - Run (by hand unless a target is named)
     - Netlist
     - Settings
     - Verdict
     - Wall time
   * - eco1-equiv-1
     - routed
     - reset held 2 cycles, lane as a box, ladder not read
     - no answer
     - 692 s
   * - eco1-equiv-2
     - routed
     - reset 2 cycles, lane from its Liberty, ladder read
     - no answer
     - 240 s budget
   * - eco1-equiv-3
     - routed
     - reset 32 cycles
     - no answer
     - 752 s
   * - eco1-equiv-4
     - routed
     - registers paired, alone and with either option for copied gates
     - no answer, registers without partner
     - 42 to 128 s
   * - eco1-equiv-5
     - synthesized
     - reset 32 cycles
     - equivalent
     - 8 s
   * - eco1-equiv-6
     - placed (before the clock tree)
     - reset 32 cycles
     - equivalent
     - 7 s
   * - eco1-equiv-7
     - after the clock tree
     - reset 32 cycles
     - no answer
     - 291 s
   * - eco1-equiv-8, ``make eco-equivalence`` on release 1.3
     - routed, gate copies merged
     - reset 32 cycles
     - equivalent (copies 1.4 s, proof 8.1 s)
     - 25 s with the reference

The release run was::

   make eco-equivalence THREADS=4 ECO_EQUIVALENCE_DESIGN=designs/trombone_rcu.json \
     ECO_EQUIVALENCE_NETLIST=build/flow/trombone_rcu/final/trombone_rcu.v \
     ECO_EQUIVALENCE_STAGES=build/flow/trombone_rcu/synth/stages \
     ECO_EQUIVALENCE_OUT=build/eco/equivalence_release

Bad input
---------

``make check-eco-equivalence-bad`` proves release 1.3's routed top against
the patched RTL and must fail at ``u_config.pin_pending_q``. It failed as
expected in 2 min 9 s (run eco1-equiv-9).

.. code-block:: text

   eco equivalence check: the released netlist fails against the patched RTL at u_config.pin_pending_q, as expected

Since the ECO's RTL patch also holds the stream from the pin edge, the same
check finds a difference with a trace at ``s_ray_tready``, the output of the
stream's ready register, in 25 s (exit 1), and the check now takes a
difference or an open point at ``pin_pending_q``, ``ready_q`` or
``s_ray_tready``. The release run at commit f256eba still expected
``pin_pending_q`` and failed there (``runs/release_1_4.rst``); the check with
the new expectation passed on the development build in 41 s and on the
release run's build afterwards.

Before the hold term was in the patch, the failure was no answer (exit 2),
not a difference with a trace. The ladder
of stages leaves the pin request register (``u_config.pin_pending_q[0]``) as
the one open point, and the
search finds no run that parts the designs. With the full 900 s budget the
same case ran 713 s and ended the same way, so the check runs on a 120 s
budget, in which the open point is already named. The check itself failed
once on a good input: with the released RTL in place of the patched one, the
proof passed and the check stopped with "the released netlist passed against
the patched RTL". The gate copy proof failed, as it should, when one copy's
enable was swapped for another gate's enable (by hand), and the netlist
script stopped when a copy's clock was taken from ``clk_noc``.

The ECO's routed top
--------------------

``make eco-equivalence`` with its defaults proves the ECO build's routed top
(``build/flow/trombone_rcu_eco1/final/trombone_rcu.v``) against the patched
RTL, guided by the patched synthesis' stages (run eco1-equiv-10, eight
threads, on the development build of run eco1-signoff-1). The netlist script
merged 84 gate copies into 15 gates, the copies' proof passed in 1 s and the
proof against the RTL in 6 s, 23 s in all with the reference::

   equivalence: PASS after 6 s
   eco equivalence: build/flow/trombone_rcu_eco1/final/trombone_rcu.v equals the RTL of build/eco/trombone_rcu_eco1.json

Not run
-------

No trace of the ECO's difference was found by the check, and
glitches on clocks and resets are not looked for, since with two clocks the
pulse guard is off. Copies of a clock gate are found by the clock tree's
``_region`` names, so a copy named otherwise would stay unmerged and leave the
proof without an answer.
