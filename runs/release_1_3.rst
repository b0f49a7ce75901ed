release-1.3: make signoff with the release bars, after the testbench work
==========================================================================

Release 1.3 is commit 00baf3c. ``make signoff SIGNOFF_RELEASE=--release
SIGNOFF_JOBS=10`` ran in a fresh clone outside the development build, from
19:03 to 20:43, 100 minutes, and built every stage of both levels from
synthesis in that clone. Both levels gave SIGNOFF PASS
with the release bars, and every own check passed, so the release is signed
off. The lane's sign-off took 26 minutes, the top's 54, and the flat drop
check 18 more after it.

Release 1.3 changes the testbench, the documents and the file order of the
power check's simulations, and keeps release 1.2's RTL, constraints and
layout scripts. Both final DEFs of the release run are byte for byte those of
release 1.2: a build of commit d1e2445 from synthesis, in another clone on the
same machine, gave the same files (``cmp``), with MD5 sums
b80c98b50ac64c34158c3ea23aa1a467 for the top and
4f99839c7c95d004ce0e186855b7fcd1 for the lane. The layout figures, the
timing and the drop are therefore release 1.2's, and the release run
measured them again.

Testbench
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Target
     - Release 1.3
   * - top mutants, default draw
     - 27 of 30, control 20 of 20
     - at least 29 of 30, control 20 of 20
     - 29 of 30, control 20 of 20, met
   * - lane mutants, default draw
     - 26 of 30, control 17 of 20
     - at least 29 of 30, control 20 of 20
     - 28 of 30, control 18 of 20, not met (``signoff/pending``)
   * - top coverage, lines and branches
     - 99.48% and 98.79%
     - every point that an input can reach
     - 100% and 100% (1,918 and 740), three points excluded with reasons
   * - lane coverage, lines and branches
     - 99.81% and 99.28%
     - every point that an input can reach
     - 100% and 100% (1,070 and 419)
   * - SRAMs and clock gates enabled while idle
     - not checked
     - none
     - none, in every idle stretch of the twelve runs (43 SRAMs, 63 gates)
   * - the twelve runs' walltime in sign-off's bench check
     - 16.3 s
     - under 40 s
     - 18.2 s at the top, 16.0 s at the lane

The lane's four survivors (10, 27, 91 and 111) changed no output in any
cycle of the twelve runs, and the RTL gives the reason for each
(``runs/mutants_3.rst``), but no proof was run, so they stay counted as
survivors. The top's survivor 2 changes only the directory's replacement order and
timing, and no test answers it. A second draw with ``--seed 2``,
outside the release configuration, first gave the top 23 and the lane 26 of
30, and after the tests written for it 26 and 29 (runs s2-a to s2-c).

Verdict
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Checks
   * - ``rcu_lane``
     - SIGNOFF PASS, with the release bars
     - 29 passed, setup +12.75 ps, hold +12.27 ps, drop 0.69% on each rail,
       28 of 30 mutants (18 of 20 in control logic), coverage 100%, DRC and
       LVS clean
   * - ``trombone_rcu``
     - SIGNOFF PASS, with the release bars
     - 30 passed, setup +36.55 ps, hold +14.60 ps, drop 1.41% on each rail,
       29 of 30 mutants (20 of 20 in control logic), coverage 100%, port skew
       32.5 ps, levels, record, DRC and LVS pass
   * - own checks
     - every check passes, and every bad input fails as expected
     - flat timing, ``clk_core`` insertion and skew, SLVT share, BIST with a
       stuck bit in each SRAM, every run with the idle check on each clock
       gate, scan shift, BIST on the final netlists, four-state reset, power
       ratios, static drop with both levels flat at sign-off's powers

Figures
-------

Every figure equals release 1.2's.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - flat timing (``make check-flat-timing``)
     - setup +18.0 ps at SS, hold +14.5 ps at FF, in func, shift and bist
   * - ``clk_core`` insertion and skew (``make check-clock-insertion``)
     - 593.8 ps, skew 88.3 ps at SS; 485.6 ps, skew 81.3 ps at TT; 429.5 ps,
       skew 79.6 ps at FF
   * - SLVT share (``make check-slvt-share``)
     - 9.08% (22,847 of 251,661 cells)
   * - power (``make check-power``)
     - full load 79.876 mW of standard cells (top 19.653 mW), idle 4.95%
       (top 3.531 mW), one lane 39.47%
   * - static drop, both levels flat at sign-off's powers (``make check-ir-drop``)
     - top's share at the lanes' pins 1.18% on VDD and 1.10% on VSS (limit 1.6%), worst cell 1.56% and 1.84% (limit 2.4%), at full load
   * - scan shift, BIST, four-state
     - 8 chains of 5,644 or 5,645 flops, 0 wrong; BIST passes in 2,578
       cycles; 87 control signals known in all 3,603 cycles watched
   * - idle check on every clock gate (``make check-idle-gates``)
     - every run passed, 43 SRAMs and 63 gates, none on

The top's verdict lines::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 35 s
    PASS  structure    7 of 7 items passed, 45 s
    PASS  placement    4 of 4 items passed, 84 s
    PASS  crossings    9 of 9 items passed, 126 s
    PASS  design       14 of 14 items passed, 131 s
    PASS  bench        16 of 16 items passed, 249 s
    PASS  grid         7 of 7 items passed, 427 s
    PASS  parasitics   3 of 3 items passed, 498 s
    PASS  electrical   19 of 19 items passed, 517 s
    PASS  corners      14 of 14 items passed, 523 s
    PASS  slack        54 of 54 items passed, 523 s
    PASS  coverage     6 of 6 items passed, 524 s
    PASS  rtl          7 of 7 items passed, 793 s
    PASS  equiv        6 of 6 items passed, 795 s
    PASS  lvs          7 of 7 items passed, 991 s
    PASS  exceptions   3 of 3 items passed, 1020 s
    PASS  constrained  26 of 26 items passed, 1020 s
    PASS  clocks       24 of 24 items passed, 1020 s
    PASS  sdc          33 of 33 items passed, 1021 s
    PASS  power        4 of 4 items passed, 1149 s
    PASS  macros       15 of 15 items passed, 1157 s
    PASS  gatesim      24 of 24 items passed, 1652 s
    PASS  ir           2 of 2 items passed, 1762 s
    PASS  routing      6 of 6 items passed, 2295 s
    PASS  mutants      2 of 2 items passed, 2472 s
    PASS  drc          3 of 3 items passed, 3237 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS trombone_rcu: 30 passed; not applicable: frozen, antenna, rebuilt, faults

What was not checked
--------------------

The lane's four mutant survivors and the top's survivor 2 rest on
scratch comparisons and arguments, not on a proof. The clock gates are
checked for idle only in ``make check-idle-gates``, in the project's
simulator, not in sign-off's own runs. The rest of the weaknesses that the
testbench work found and left are listed in ``runs/mutants_3.rst``.
