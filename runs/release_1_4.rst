release-1.4: make signoff with the release bars, with functional ECO 1
=====================================================================

Release 1.4 is release 1.3's lanes and release 1.3's routed top with
functional ECO 1, which fixes the two ``bist_start`` faults of release 1.3
(``runs/eco1_bench.rst``, ``runs/eco1_layout.rst``). ``make signoff
SIGNOFF_RELEASE=--release SIGNOFF_JOBS=10`` ran once in a fresh clone of
commit f256eba, outside the development build, from 00:04 to 02:43 (159 minutes). The
lane's sign-off took 26 minutes, release 1.3's top 55 and the ECO build's
53, and the ECO's flat drop check 14 more after it. It
built both levels from synthesis, signed off the lane and release 1.3's top,
built the ECO on the rebuilt top and signed off the ECO build, and ran every
own check on both builds.

Release 1.3 rebuilt
-------------------

Both final DEFs of the release run are byte for byte release 1.3's recorded
ones: MD5 b80c98b50ac64c34158c3ea23aa1a467 for the top and
4f99839c7c95d004ce0e186855b7fcd1 for the lane. ``rtl/``, ``tb/``, ``model/``
and the layout scripts are release 1.3's, so every figure of the rebuilt
release 1.3 equals release 1.3's.

Verdict
-------

.. list-table::
   :header-rows: 1

   * - Build
     - Verdict
     - Checks
   * - ``rcu_lane``
     - SIGNOFF PASS, with the release bars
     - 29 passed, setup +12.75 ps, hold +12.27 ps, drop 0.69% on each rail,
       28 of 30 mutants (18 of 20 in control logic, ``signoff/pending``),
       coverage 100%, DRC and LVS clean
   * - ``trombone_rcu`` (release 1.3)
     - SIGNOFF PASS, with the release bars
     - 30 passed, setup +36.55 ps, hold +14.60 ps, drop 1.41% on each rail,
       29 of 30 mutants (20 of 20 in control logic), coverage 100%, port skew
       32.5 ps
   * - ``trombone_rcu_eco1`` (release 1.4)
     - SIGNOFF PASS, with the release bars
     - 31 passed, frozen and its goals among them, setup +36.56 ps,
       hold +14.57 ps, drop 1.41% on each rail, 29 of 30 mutants (20 of 20
       in control logic), coverage 100%, port skew 32.5 ps, equivalence with
       the patched synthesis, levels, record, DRC and LVS pass
   * - own checks of release 1.3's build
     - every check passes, and every bad input fails as expected but one
     - ``check-eco-equivalence-bad`` failed, see below
   * - own checks of the ECO build
     - every check passes
     - flat timing, ``clk_core`` insertion and skew, SLVT share, BIST with a
       stuck bit in each SRAM, every run with the idle check on each clock
       gate, scan shift, BIST on the final netlist, four-state reset, power
       ratios, static drop with both levels flat

``make signoff`` ended with ``signoff: FAIL in check-eco-equivalence-bad``.
That check runs the equivalence proof of release 1.3's routed top against
the patched RTL, which must fail. It did fail, with a difference found at
``s_ray_tready`` (``equivalence: differs: s_ray_tready``), but the check
still expected the one open point at ``u_config.pin_pending_q`` that it gave
before the hold term was added to the RTL patch, and so it reported "the
bad case failed, but not at u_config.pin_pending_q". The check now takes a
difference or open point at any register or port that the ECO changes
(commit after f256eba). Run again with that change on the release run's
build, it passed: the released netlist failed against the patched RTL with
``equivalence: differs: s_ray_tready``, as expected. No other step of the run changed with it.

The ECO
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO 1
     - Goal
   * - cells added
     - 13
     - at most 40
   * - cells removed
     - 3
     - at most 40
   * - cells moved, resized
     - 0, 0
     - 0
   * - nets routed again (sign-off's ``nets_rerouted``)
     - 34
     - at most 563, 1% of 56,379
   * - setup, every mode and corner
     - +36.56 ps (release 1.3 +36.55 ps)
     - at least +10 ps
   * - hold, every mode and corner
     - +14.57 ps (release 1.3 +14.60 ps)
     - at least +10 ps

The registers whose next state changed are ``u_config.pin_pending_q`` and
``u_ingress.ready_q`` (``make eco-registers``). The worst paths through the
new cells have +428.9 ps of setup and +72.4 ps of hold slack in the flow's
timing, and the design's worst paths are those of release 1.3. The two
final top DEFs differ in these instances and nets (``eco/def_diff.py``):

* removed: ``_65773_`` (INVx1), ``_65774_`` (AO32x1), ``_65775_`` (OA211x2);
* added: ``eco1_39741``, ``eco1_39742``, ``eco1_39747``, ``eco1_42625``,
  ``eco1_66039``, ``eco1_66041``, ``eco1_66204``, ``eco1_hold_prev``
  (INVx1), ``eco1_44340``, ``eco1_50196`` (AND2x2), ``eco1_66040`` (AND3x1),
  ``eco1_66203`` (AO331x1), ``eco1_hold_term`` (OA31x2), and 123 fill and
  decap cells around them;
* nets added: the 13 nets of the new cells; removed: ``_38329_``,
  ``_38330_``, ``_38331_``;
* nets with new pins: ``_10170_``, ``_10171_``, ``_10172_``, ``_10406_``,
  ``_10493_``, ``_10497_``, ``_10600_``, ``_10601_``, ``_14861_``,
  ``_35238_``, ``_38328_``, ``net12630``, ``net22059``, ``net22455``,
  ``net22833``;
* routed again with the same pins: ``_13425_``, ``net15620``, ``net20822``.

``make eco-equivalence`` proved the ECO's routed top equal to the patched
RTL (copies of the clock gates in 2 s, the proof in 7 s), and sign-off's
``equiv`` proved it equal to the patched synthesis. ``make eco-registers``
found exactly the two registers above, ``make check-eco-bench`` passed with
all nine offsets, and ``make check-eco-bench-bad`` saw the patched bench fail
on release 1.3's RTL at offset +0 after a pin run and at +1.

Figures of the ECO build
------------------------

Every own figure of the ECO build equals release 1.3's.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - flat timing
     - setup +18.0 ps at SS, hold +14.5 ps at FF, in func, shift and bist
   * - ``clk_core`` insertion and skew
     - 593.8 ps, skew 88.3 ps at SS
   * - SLVT share
     - 9.08% (22,847 of 251,671 cells)
   * - power ratios
     - idle 4.95%, one lane 39.47% of full load
   * - static drop, both levels flat
     - top's share at the lanes' pins 1.18% on VDD and 1.10% on VSS (limit
       1.6%), worst cell 1.56% and 1.84% (limit 2.4%), at full load
   * - scan shift, BIST, four-state
     - 8 chains of up to 5,645 flops, BIST passes on the final netlist, 87
       control signals known in all 3,603 cycles watched
   * - idle check on every clock gate
     - every run passed, none on
   * - sign-off's power of the workload
     - 298.57 mW with the lanes' own figures, as in release 1.3
   * - testbench walltime in sign-off's bench check
     - 19.2 s for the twelve runs, against 40 s

Not run or not met
------------------

* The lane's default mutant draw stays at 28 of 30 (18 of 20 in control
  logic) against targets of 29 and 20 (``signoff/pending``).
* The top's global-route overflow of release 1.2 stands (``signoff/pending``).
  The ECO ran no global route of the whole top, only the incremental route
  of the touched nets.
* Release 1.3's erratum stands in ``signoff/pending`` while ``rtl/`` carries
  the faults.
* The Memory BIST section gives the fall of ``s_ray_tready`` after a pin
  edge as a bound (edge 2 at the latest). The patched RTL drops it at edge 1,
  and no test checks that edge exactly.
* Commits after f256eba change the CI step of the ECO's sign-off checks,
  the equivalence check's expected points, and documents and run records
  only.
