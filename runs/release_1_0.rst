release-1.0: make signoff with the release bars
===============================================

Release 1.0 is commit 1e015ef. Its layouts are top-route-7 and
lane-route-2. ``make signoff SIGNOFF_RELEASE=--release SIGNOFF_JOBS=10`` ran
in a clean checkout of that commit, outside the development build, and took
89 minutes. The layouts were kept from the first attempt in the same
checkout (below), which built them from synthesis; a DEF of this run equals
the development build's byte for byte. It ran the lane's and the top's sign-off whole with the
release bars, wrote the hand-off views, and ran every own check with its bad
inputs.

Verdict
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Checks
   * - ``rcu_lane``
     - SIGNOFF PASS, with the release bars
     - 29 passed, setup +12.75 ps, hold +12.27 ps, drop 0.69% on each rail, 27 of 30 mutants, DRC and LVS clean
   * - ``trombone_rcu``
     - SIGNOFF FAIL with the release bars, under which the two open items fail
     - 28 passed, setup +6.75 ps, hold +3.16 ps, port skew and levels pass, DRC and LVS clean; ir (4.84% and 5.14%) and mutants (25 of 30) fail
   * - own checks
     - every check passes, and every bad input fails as expected
     - flat timing, ``clk_core`` insertion and skew, SLVT share, BIST with a
       stuck bit in each SRAM, scan shift, BIST on the final netlists,
       four-state reset, power ratios, static drop

The lane's verdict lines::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 29 s
    PASS  size         2 of 2 items passed, 36 s
    PASS  grid         7 of 7 items passed, 40 s
    PASS  structure    7 of 7 items passed, 40 s
    PASS  design       14 of 14 items passed, 93 s
    PASS  equiv        6 of 6 items passed, 152 s
    PASS  lvs          7 of 7 items passed, 183 s
    PASS  parasitics   3 of 3 items passed, 269 s
    PASS  electrical   19 of 19 items passed, 269 s
    PASS  slack        54 of 54 items passed, 271 s
    PASS  corners      14 of 14 items passed, 271 s
    PASS  bench        15 of 15 items passed, 315 s
    PASS  crossings    4 of 4 items passed, 316 s
    PASS  routing      6 of 6 items passed, 403 s
    PASS  macros       15 of 15 items passed, 759 s
    PASS  rtl          7 of 7 items passed, 798 s
    PASS  coverage     3 of 3 items passed, 897 s
    PASS  power        3 of 3 items passed, 925 s
    PASS  exceptions   3 of 3 items passed, 1035 s
    PASS  constrained  26 of 26 items passed, 1036 s
    PASS  clocks       15 of 15 items passed, 1037 s
    PASS  sdc          29 of 29 items passed, 1038 s
    PASS  ir           2 of 2 items passed, 1061 s
    PASS  drc          3 of 3 items passed, 1072 s
    PASS  gatesim      24 of 24 items passed, 1456 s
    PASS  mutants      2 of 2 items passed, 1750 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS rcu_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's verdict lines::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 43 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 62 s
    PASS  bench        16 of 16 items passed, 124 s
    PASS  placement    4 of 4 items passed, 136 s
    PASS  crossings    9 of 9 items passed, 174 s
    PASS  design       14 of 14 items passed, 181 s
    PASS  coverage     3 of 3 items passed, 203 s
    PASS  grid         7 of 7 items passed, 428 s
    PASS  parasitics   3 of 3 items passed, 601 s
    PASS  electrical   19 of 19 items passed, 602 s
    PASS  slack        54 of 54 items passed, 608 s
    PASS  corners      14 of 14 items passed, 608 s
    PASS  equiv        6 of 6 items passed, 778 s
    PASS  rtl          7 of 7 items passed, 872 s
    PASS  power        4 of 4 items passed, 944 s
    PASS  lvs          7 of 7 items passed, 1146 s
    PASS  exceptions   3 of 3 items passed, 1356 s
    PASS  constrained  26 of 26 items passed, 1357 s
    PASS  clocks       24 of 24 items passed, 1357 s
    PASS  sdc          33 of 33 items passed, 1358 s
    PASS  gatesim      24 of 24 items passed, 1489 s
    PASS  macros       15 of 15 items passed, 1526 s
    FAIL  ir           0 of 2 items passed, 1826 s
    PASS  routing      6 of 6 items passed, 2319 s
    FAIL  mutants      1 of 2 items passed, 2432 s
    PASS  drc          3 of 3 items passed, 3588 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF FAIL trombone_rcu (not signed off): 28 passed; failed: mutants, ir; not applicable: frozen, antenna, rebuilt, faults

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing, 3 modes at SS and FF
     - setup +7.2 ps at SS (func and bist), hold +14.5 ps at FF
   * - ``clk_core`` insertion and skew at SS
     - 577.1 ps and 76.0 ps (limits 595 and 100)
   * - SLVT share
     - 11.21%, 31,580 of 281,632 cells (limit 35%)
   * - power at TT, routed netlists
     - 86.694 mW of standard cells at full load; idle 7.47%, one lane 43.37%
       (limits 15% and 45%)
   * - static drop at 1.25 times full load, both levels flat
     - 1.406% on VDD and 1.499% on VSS (limit 3%)
   * - scan shift
     - 8 chains of 5,644 or 5,645 flops, every bit as expected
   * - memory BIST on the final netlists
     - 2,578 cycles, ``bist_fail`` low
   * - BIST with a stuck bit in each SRAM
     - each of the 43 SRAMs fails BIST alone
   * - four-state reset
     - 87 control signals known in all 3,603 cycles watched after 4 resets

What is still open
------------------

Both misses are the top's, and each has had three attempts. Each stands in
``signoff/pending`` with its figure and cause.

- Static drop at the top by sign-off's count, 4.84% on VDD and 5.14% on VSS
  against the top's 1.6% share. Sign-off loads each lane at one column of
  each of its M6 supply straps (``runs/top_ir_1.rst``). The own check across
  both levels, with each lane's current spread over its cells, meets 3%.
- Mutants at the top, 25 of 30 against 26. Survivor 21 needs a faulty SRAM,
  which the mutant runs cannot plant; ``check-bist-faults`` catches that
  fault. Survivor 1 only delays its ray.

Hold at the top keeps only 3.16 ps at FF on ``s_ray_tdata[200]``. The report
marks both failing items as open, from the pending list, and no other item
fails. A run without ``--release`` was not made on this commit. The release
bars are not met, so 1.0 is not signed off.

Runs before this one
--------------------

Two earlier attempts in the same checkout did not give a verdict for the
top. The first asked for ``--record`` and ``--release`` together, which
sign-off refuses (``SIGNOFF ERROR: CI and releases compare figures with the
record``), so neither level's sign-off ran; the layouts that it built from
scratch were kept.
The second, at commit 4cf3f93, passed the lane with the release bars and
every own check, but ``make views`` copied the top's final DEF again while
the top's sign-off was reading it, and every layout check of the top
stopped on an incomplete DEF. The copy now leaves an unchanged file alone
(commit 1e015ef), and this run followed, with the layouts of the first
attempt, whose flow inputs are those of the release commit.
