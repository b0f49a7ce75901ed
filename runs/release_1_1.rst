release-1.1: make signoff with the release bars, on the new top grid
====================================================================

Release 1.1 is commit 440b16b for ``make signoff``, and commit a8476ce
for the top's second whole run, which differs only in ``runs/signoff.csv``
and run records. The layouts are top-route-9 and lane-route-2.
``make signoff SIGNOFF_RELEASE=--release SIGNOFF_JOBS=10`` ran in a clean
checkout outside the development build, from 03:32 to 05:14, 102 minutes. The layouts
were built in that checkout from synthesis at commit ebb4ee6, whose flow
inputs are the same, and the run kept them (``inputs unchanged, kept`` for
every stage). The top's DEF is byte for byte the development build's.

Attempts
--------

1. At commit c3d76bc, ``make signoff`` was stopped during the top's
   sign-off. The lane had passed, but the project's power check failed in
   its RTL run of the one_lane workload: the packing phase's set-up, added
   in run mutants-2, did not hold in the project's own simulator, which
   draws another scene from the same seed (``runs/mutants_2.rst``). The
   phase was made independent of the scene (commit 440b16b).
2. At commit 440b16b, the run below. The top failed only sign-off's
   ``record`` check, since ``runs/signoff.csv`` still held release-1.0's
   top figures::

       FAIL  record       24 of 26 items passed, 0 s
               fail cell_area_um2: 10469, recorded as 10932 (within 219)
               fail setup_slack_ns: 0.031712, recorded as 1.6e-05 (within 0.0188)

   The figures were recorded afresh on the same layout (``--only
   placement`` and ``--only size,slack``, each with ``--record``, commit
   a8476ce), and the top's sign-off ran whole once more with the release
   bars in the same checkout (``--out build/signoff/trombone_rcu_rerun``).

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
   * - ``trombone_rcu``, in ``make signoff``
     - SIGNOFF FAIL, on ``record`` alone
     - 29 passed, setup +31.71 ps, hold +15.25 ps, drop 1.41% on each rail,
       27 of 30 mutants (20 of 20 in control logic), port skew, levels, DRC
       and LVS pass
   * - ``trombone_rcu``, second whole run
     - SIGNOFF PASS, with the release bars
     - 30 passed, the same figures; ``record`` passes on the renewed file
   * - own checks
     - every check passes, and every bad input fails as expected
     - flat timing, ``clk_core`` insertion and skew, SLVT share, BIST with a
       stuck bit in each SRAM, scan shift, BIST on the final netlists,
       four-state reset, power ratios, static drop with both levels flat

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
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 28 s
    PASS  size         2 of 2 items passed, 37 s
    PASS  grid         7 of 7 items passed, 37 s
    PASS  structure    7 of 7 items passed, 41 s
    PASS  design       14 of 14 items passed, 90 s
    PASS  equiv        6 of 6 items passed, 145 s
    PASS  lvs          7 of 7 items passed, 150 s
    PASS  parasitics   3 of 3 items passed, 156 s
    PASS  electrical   19 of 19 items passed, 156 s
    PASS  slack        54 of 54 items passed, 158 s
    PASS  corners      14 of 14 items passed, 158 s
    PASS  crossings    4 of 4 items passed, 244 s
    PASS  bench        15 of 15 items passed, 372 s
    PASS  coverage     3 of 3 items passed, 393 s
    PASS  power        3 of 3 items passed, 694 s
    PASS  exceptions   3 of 3 items passed, 868 s
    PASS  clocks       15 of 15 items passed, 869 s
    PASS  constrained  26 of 26 items passed, 869 s
    PASS  sdc          29 of 29 items passed, 870 s
    PASS  routing      6 of 6 items passed, 884 s
    PASS  ir           2 of 2 items passed, 919 s
    PASS  macros       15 of 15 items passed, 954 s
    PASS  drc          3 of 3 items passed, 954 s
    PASS  rtl          7 of 7 items passed, 1096 s
    PASS  gatesim      24 of 24 items passed, 1362 s
    PASS  mutants      2 of 2 items passed, 1468 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS rcu_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's verdict lines in ``make signoff``::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 47 s
    PASS  structure    7 of 7 items passed, 66 s
    PASS  placement    4 of 4 items passed, 114 s
    PASS  bench        16 of 16 items passed, 123 s
    PASS  crossings    9 of 9 items passed, 157 s
    PASS  design       14 of 14 items passed, 159 s
    PASS  coverage     3 of 3 items passed, 172 s
    PASS  equiv        6 of 6 items passed, 264 s
    PASS  grid         7 of 7 items passed, 507 s
    PASS  parasitics   3 of 3 items passed, 539 s
    PASS  electrical   19 of 19 items passed, 540 s
    PASS  slack        54 of 54 items passed, 544 s
    PASS  corners      14 of 14 items passed, 548 s
    PASS  rtl          7 of 7 items passed, 714 s
    PASS  power        4 of 4 items passed, 835 s
    PASS  constrained  26 of 26 items passed, 1176 s
    PASS  exceptions   3 of 3 items passed, 1176 s
    PASS  clocks       24 of 24 items passed, 1176 s
    PASS  sdc          33 of 33 items passed, 1178 s
    PASS  lvs          7 of 7 items passed, 1430 s
    PASS  gatesim      24 of 24 items passed, 1595 s
    PASS  macros       15 of 15 items passed, 1643 s
    PASS  ir           2 of 2 items passed, 1662 s
    PASS  routing      6 of 6 items passed, 2105 s
    PASS  mutants      2 of 2 items passed, 2822 s
    PASS  drc          3 of 3 items passed, 3622 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    FAIL  record       24 of 26 items passed, 0 s
    SIGNOFF FAIL trombone_rcu (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

The top's second whole run (``--out build/signoff/trombone_rcu_rerun``)::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 38 s
    PASS  structure    7 of 7 items passed, 54 s
    PASS  placement    4 of 4 items passed, 79 s
    PASS  bench        16 of 16 items passed, 95 s
    PASS  crossings    9 of 9 items passed, 144 s
    PASS  design       14 of 14 items passed, 150 s
    PASS  coverage     3 of 3 items passed, 169 s
    PASS  equiv        6 of 6 items passed, 273 s
    PASS  grid         7 of 7 items passed, 496 s
    PASS  electrical   19 of 19 items passed, 587 s
    PASS  parasitics   3 of 3 items passed, 589 s
    PASS  slack        54 of 54 items passed, 594 s
    PASS  corners      14 of 14 items passed, 599 s
    PASS  rtl          7 of 7 items passed, 672 s
    PASS  power        4 of 4 items passed, 772 s
    PASS  macros       15 of 15 items passed, 1317 s
    PASS  clocks       24 of 24 items passed, 1353 s
    PASS  constrained  26 of 26 items passed, 1353 s
    PASS  exceptions   3 of 3 items passed, 1353 s
    PASS  sdc          33 of 33 items passed, 1355 s
    PASS  gatesim      24 of 24 items passed, 1376 s
    PASS  lvs          7 of 7 items passed, 1460 s
    PASS  ir           2 of 2 items passed, 1626 s
    PASS  routing      6 of 6 items passed, 2308 s
    PASS  mutants      2 of 2 items passed, 2482 s
    PASS  drc          3 of 3 items passed, 3025 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS trombone_rcu: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Not checked: the typical corner of the clock insertion, and a second ``make ci`` after commit c3d76bc (CI passed on a clean clone of c3d76bc in 1,481 s).
