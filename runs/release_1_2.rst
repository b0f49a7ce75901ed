release-1.2: make signoff with the release bars, after the area and power work
==============================================================================

Release 1.2 is commit d1e2445. ``make signoff SIGNOFF_RELEASE=--release
SIGNOFF_JOBS=10`` ran in a fresh clone outside the development build, from
13:15 to 14:52, 97 minutes, and built every stage of both levels from
synthesis in that clone. Both levels gave SIGNOFF PASS with the release bars,
and every own check passed, so the release is signed off. The layouts are
top-route-10 (run I) and lane-route-2, and both final DEFs are byte for byte
the development build's. The testbench and the reference model are those of
release 1.1, which sign-off's ``lock`` check holds. Both levels went from
synthesis to GDS in about 5 minutes on eight threads, the lane's sign-off
took 24 minutes and the top's 58, and the flat drop check 15 more after it.

Targets of the area and power work
----------------------------------

.. list-table::
   :header-rows: 1

   * - Figure (top level)
     - Release 1.1
     - Target
     - Release 1.2
   * - placed cells (sign-off's ``placed_cells``)
     - 81,243
     - at most 64,000
     - 54,437, met
   * - hold buffers (``make cell-classes``)
     - 14,278
     - at most 4,000
     - 3,690, met
   * - global-route overflow (tracks)
     - 2,319
     - 0
     - 1,775, not met after the attempts of run top-route-10
       (``signoff/pending``)
   * - standard-cell power at full load, TT (``make check-power``)
     - 25.93 mW
     - at most 22.0 mW
     - 19.65 mW, met
   * - standard-cell power at idle, TT
     - 5.49 mW
     - at most 4.4 mW
     - 3.53 mW, met

Every target of the specification holds as in release 1.1, and sign-off's
setup and hold slack and the flat timing keep at least +10 ps.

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
     - 30 passed, setup +36.55 ps, hold +14.60 ps, drop 1.41% on each rail,
       27 of 30 mutants (20 of 20 in control logic), port skew 32.5 ps,
       levels, record, DRC and LVS pass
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
     - 8 chains of 5,644 or 5,645 flops, 0 wrong; BIST passes in 2,578 cycles; 87 control signals known in all 3,603 cycles watched

The lane's verdict lines::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 30 s
    PASS  size         2 of 2 items passed, 41 s
    PASS  structure    7 of 7 items passed, 44 s
    PASS  grid         7 of 7 items passed, 46 s
    PASS  design       14 of 14 items passed, 63 s
    PASS  lvs          7 of 7 items passed, 150 s
    PASS  equiv        6 of 6 items passed, 211 s
    PASS  parasitics   3 of 3 items passed, 266 s
    PASS  electrical   19 of 19 items passed, 267 s
    PASS  corners      14 of 14 items passed, 268 s
    PASS  slack        54 of 54 items passed, 268 s
    PASS  crossings    4 of 4 items passed, 314 s
    PASS  bench        15 of 15 items passed, 391 s
    PASS  coverage     3 of 3 items passed, 692 s
    PASS  rtl          7 of 7 items passed, 694 s
    PASS  macros       15 of 15 items passed, 780 s
    PASS  routing      6 of 6 items passed, 790 s
    PASS  exceptions   3 of 3 items passed, 1042 s
    PASS  constrained  26 of 26 items passed, 1042 s
    PASS  clocks       15 of 15 items passed, 1042 s
    PASS  sdc          29 of 29 items passed, 1044 s
    PASS  drc          3 of 3 items passed, 1113 s
    PASS  power        3 of 3 items passed, 1161 s
    PASS  ir           2 of 2 items passed, 1241 s
    PASS  gatesim      24 of 24 items passed, 1278 s
    PASS  mutants      2 of 2 items passed, 1440 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS rcu_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's verdict lines::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 42 s
    PASS  structure    7 of 7 items passed, 55 s
    PASS  placement    4 of 4 items passed, 61 s
    PASS  design       14 of 14 items passed, 95 s
    PASS  crossings    9 of 9 items passed, 131 s
    PASS  grid         7 of 7 items passed, 352 s
    PASS  bench        16 of 16 items passed, 372 s
    PASS  parasitics   3 of 3 items passed, 491 s
    PASS  electrical   19 of 19 items passed, 507 s
    PASS  slack        54 of 54 items passed, 511 s
    PASS  corners      14 of 14 items passed, 512 s
    PASS  coverage     3 of 3 items passed, 530 s
    PASS  power        4 of 4 items passed, 762 s
    PASS  rtl          7 of 7 items passed, 989 s
    PASS  lvs          7 of 7 items passed, 1003 s
    PASS  exceptions   3 of 3 items passed, 1216 s
    PASS  constrained  26 of 26 items passed, 1216 s
    PASS  clocks       24 of 24 items passed, 1216 s
    PASS  sdc          33 of 33 items passed, 1217 s
    PASS  equiv        6 of 6 items passed, 1326 s
    PASS  macros       15 of 15 items passed, 1439 s
    PASS  ir           2 of 2 items passed, 1667 s
    PASS  gatesim      24 of 24 items passed, 1804 s
    PASS  routing      6 of 6 items passed, 1960 s
    PASS  mutants      2 of 2 items passed, 2632 s
    PASS  drc          3 of 3 items passed, 3267 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS trombone_rcu: 30 passed; not applicable: frozen, antenna, rebuilt, faults

What was not checked
--------------------

The lane was rebuilt from synthesis but not changed, so its figures are
release 1.1's. The lane's own hold buffers and taps were not counted again.
