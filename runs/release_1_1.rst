release-1.1: make signoff with the release bars, on the new top grid
====================================================================

Release 1.1 is commit 79ee442. ``make signoff SIGNOFF_RELEASE=--release
SIGNOFF_JOBS=10`` ran in a fresh clone outside the development build, from
06:24 to 07:57, 93 minutes, and built every stage of both levels from
synthesis in that clone. Both levels gave SIGNOFF PASS with the release bars,
and every own check passed, so the release is signed off. The layouts are
top-route-9 and lane-route-2, and both final DEFs are byte for byte the
development build's.

Attempts
--------

1. At commit c3d76bc, ``make signoff`` was stopped during the top's
   sign-off. The lane had passed, but the project's power check failed in
   its RTL run of the one_lane workload: the packing phase's set-up, added
   in run mutants-2, did not hold in the project's own simulator, which
   draws another scene from the same seed (``runs/mutants_2.rst``). The
   phase was made independent of the scene (commit 440b16b).
2. At commit 440b16b, in a clean checkout whose layouts an earlier attempt
   had built. The lane passed. The top failed only sign-off's
   ``record`` check, since ``runs/signoff.csv`` still held release-1.0's
   top figures::

       FAIL  record       24 of 26 items passed, 0 s
               fail cell_area_um2: 10469, recorded as 10932 (within 219)
               fail setup_slack_ns: 0.031712, recorded as 1.6e-05 (within 0.0188)

   The figures were recorded afresh on the same layout (``--only
   placement`` and ``--only size,slack``, each with ``--record``, commit
   a8476ce), and the top's sign-off ran whole once more with the release
   bars in the same checkout (``--out build/signoff/trombone_rcu_rerun``)
   and passed, 30 checks.
3. At commit 79ee442, which differs from a8476ce only in ``README.rst``,
   ``doc/`` and ``runs/``, the run of this record.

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
       26 of 30 mutants (17 of 20 in control logic), DRC and LVS clean
   * - ``trombone_rcu``
     - SIGNOFF PASS, with the release bars
     - 30 passed, setup +31.71 ps, hold +15.25 ps, drop 1.41% on each rail,
       27 of 30 mutants (20 of 20 in control logic), port skew, levels,
       record, DRC and LVS pass
   * - own checks
     - every check passes, and every bad input fails as expected
     - flat timing, ``clk_core`` insertion and skew, SLVT share, BIST with a
       stuck bit in each SRAM, scan shift, BIST on the final netlists,
       four-state reset, power ratios, static drop with both levels flat

The figures are the same as in attempt 2 and its second top run, to the
last digit printed. The lane's sign-off took 21 minutes and the top's 52,
and the flat drop check 14 more after it.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - flat timing (``make check-flat-timing``)
     - setup +13.6 ps at SS, hold +14.5 ps at FF, in func, shift and bist
   * - ``clk_core`` insertion and skew (``make check-clock-insertion``)
     - 581.3 ps, skew 77.4 ps at SS; lanes 540.1 to 581.3 ps, the top's registers 503.8 to 570.5 ps
   * - SLVT share (``make check-slvt-share``)
     - 10.46% (29,138 of 278,467 cells)
   * - power (``make check-power``)
     - full load 86.147 mW of standard cells, idle 6.87%, one lane 43.01%
   * - static drop, both levels flat at sign-off's powers (``make check-ir-drop``)
     - top's share at the lanes' pins 1.18% on VDD and 1.10% on VSS (limit 1.6%), worst cell 1.56% and 1.84% (limit 2.4%), at full load
   * - scan shift, BIST, four-state
     - 8 chains of 5,644 or 5,645 flops, 0 wrong; BIST passes in 2,578 cycles; 87 control signals known in all 3,603 cycles watched

The lane's verdict lines::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 23 s
    PASS  size         2 of 2 items passed, 30 s
    PASS  structure    7 of 7 items passed, 33 s
    PASS  grid         7 of 7 items passed, 33 s
    PASS  design       14 of 14 items passed, 83 s
    PASS  crossings    4 of 4 items passed, 149 s
    PASS  lvs          7 of 7 items passed, 167 s
    PASS  parasitics   3 of 3 items passed, 195 s
    PASS  electrical   19 of 19 items passed, 196 s
    PASS  corners      14 of 14 items passed, 197 s
    PASS  slack        54 of 54 items passed, 198 s
    PASS  equiv        6 of 6 items passed, 198 s
    PASS  routing      6 of 6 items passed, 369 s
    PASS  bench        15 of 15 items passed, 414 s
    PASS  coverage     3 of 3 items passed, 416 s
    PASS  macros       15 of 15 items passed, 463 s
    PASS  rtl          7 of 7 items passed, 520 s
    PASS  exceptions   3 of 3 items passed, 759 s
    PASS  constrained  26 of 26 items passed, 759 s
    PASS  clocks       15 of 15 items passed, 760 s
    PASS  sdc          29 of 29 items passed, 760 s
    PASS  drc          3 of 3 items passed, 834 s
    PASS  power        3 of 3 items passed, 871 s
    PASS  ir           2 of 2 items passed, 967 s
    PASS  gatesim      24 of 24 items passed, 1138 s
    PASS  mutants      2 of 2 items passed, 1255 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS rcu_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's verdict lines::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 30 s
    PASS  structure    7 of 7 items passed, 42 s
    PASS  placement    4 of 4 items passed, 59 s
    PASS  bench        16 of 16 items passed, 104 s
    PASS  crossings    9 of 9 items passed, 117 s
    PASS  design       14 of 14 items passed, 131 s
    PASS  coverage     3 of 3 items passed, 137 s
    PASS  equiv        6 of 6 items passed, 217 s
    PASS  grid         7 of 7 items passed, 376 s
    PASS  parasitics   3 of 3 items passed, 467 s
    PASS  electrical   19 of 19 items passed, 471 s
    PASS  slack        54 of 54 items passed, 478 s
    PASS  corners      14 of 14 items passed, 482 s
    PASS  rtl          7 of 7 items passed, 638 s
    PASS  power        4 of 4 items passed, 640 s
    PASS  macros       15 of 15 items passed, 723 s
    PASS  exceptions   3 of 3 items passed, 1156 s
    PASS  clocks       24 of 24 items passed, 1156 s
    PASS  constrained  26 of 26 items passed, 1157 s
    PASS  sdc          33 of 33 items passed, 1158 s
    PASS  lvs          7 of 7 items passed, 1226 s
    PASS  ir           2 of 2 items passed, 1277 s
    PASS  gatesim      24 of 24 items passed, 1586 s
    PASS  routing      6 of 6 items passed, 2196 s
    PASS  mutants      2 of 2 items passed, 2488 s
    PASS  drc          3 of 3 items passed, 3138 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS trombone_rcu: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Not checked: the typical corner of the clock insertion. CI passed on the
landing of 79ee442 in 1,045 s.
