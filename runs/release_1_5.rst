release-1.5: make signoff on a new layout of both levels
========================================================

Release 1.5 is a new layout of both levels from synthesis. It carries the
round-up to the step at full width (lane-route-3), the fix of the
``bist_start`` pin that release 1.4 carried as functional ECO 1, and the
50 um bump array that VDD and VSS share (top-ir-4), with the clock trunk's
nets routed as clock nets and test_mode's tree repaired for slew in the
routed ECO (top-route-11). ``make signoff SIGNOFF_RECORD=--record
SIGNOFF_JOBS=10`` ran once in a fresh clone of commit 9f52753, outside the
development build, from 15:28 to 16:58 (90 minutes). It built both levels
from synthesis, signed off each, and ran every own check with its bad input.

The run renewed ``runs/signoff.csv``, so its ``record`` items compared
nothing, and the release bars, which do not go with ``--record``, were not
applied. The clone had no lock folder beside it, so sign-off's ``lock``
check had nothing to compare there. ``signoff lock`` passed on the same
commit in the development checkout. Both final DEFs equal the development
build's (MD5 ca693a78b0c6… for the top, 4b91ec5d996b… for the lane).

Verdict
-------

.. list-table::
   :header-rows: 1

   * - Build
     - Verdict
     - Checks
   * - ``rcu_lane``
     - SIGNOFF PASS
     - 27 passed, setup +5.81 ps, hold +14.20 ps, drop 0.69% on each rail,
       28 of 30 mutants (18 of 20 in control logic, ``signoff/pending``),
       coverage 100%, DRC and LVS clean
   * - ``trombone_rcu``
     - SIGNOFF PASS
     - 28 passed, setup +66.15 ps, hold +8.31 ps, drop 1.54% on VDD and
       1.09% on VSS, 29 of 30 mutants (20 of 20 in control logic), coverage
       100%, port skew 34.5 ps at SS in functional mode against 47.1 ps,
       levels, DRC and LVS pass
   * - own checks
     - every check passes, and every bad input fails as expected
     - see below

``make signoff`` ended with ``signoff: every level and every own check
passed``.

.. list-table::
   :header-rows: 1

   * - Own check
     - Result
   * - flat timing, six sessions
     - setup +16.9 ps (func, SS), hold +12.6 ps (func, FF)
   * - ``clk_core`` insertion and skew
     - 581.4 ps and 75.8 ps at SS, 474.8 and 73.8 ps at TT, 420.5 and
       76.5 ps at FF
   * - SLVT share
     - 9.64% (24,254 of 251,482 cells)
   * - power at TT
     - full load 79.36 mW of standard cells (top 20.04 mW), idle 5.36%, one
       lane 40.05%
   * - static drop, both levels flat
     - top's share at the lanes' pins 1.139% (VDD) and 1.567% (VSS), worst
       cell 1.586% and 2.186%
   * - scan shift, BIST on the final netlist, four-state reset
     - 8 chains of up to 5,645 flops; BIST in 2,578 cycles with
       ``bist_fail`` 0; 87 control signals known after every reset
   * - BIST with a stuck bit in each SRAM, every run with the idle check on
       each clock gate
     - pass

Every bad input failed as expected, among them the new one: the ``review_a``
run fails on a descent that saturates ``t`` before the mask, with the entry
at ``t`` = 0xFC281 among its seven rays without a record.

Not judged: sign-off's ``clock_skew_ns`` figure reads 117.7 ps. The
specification's skew over both levels is the own check's 75.8 ps, and how
sign-off takes its figure at the top alone was not read. The lane's
drop in the flat check is not compared with its 0.8% share on its own, since
the check reads the top's share and the whole.

The top's hold slack is 8.31 ps, against 14.60 ps in release 1.2, and the
lane's setup slack 5.81 ps, against 12.75 ps. Both meet, with the
specification's uncertainty and 5% derates in.
