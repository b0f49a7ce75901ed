top-signoff-2: top-route-6 at sign-off
======================================

top-route-6 is the top with the register tree by region (top-clock-1), the
30 um port street, the M7 straps on the lanes' centre lines, and the lanes
of lane-route-2. ``signoff run signoff/trombone_rcu.toml --record`` ran
whole on it. The verdict lines, in the order they finished::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 33 s
    PASS  structure    7 of 7 items passed, 50 s
    PASS  placement    4 of 4 items passed, 98 s
    PASS  design       14 of 14 items passed, 99 s
    PASS  bench        16 of 16 items passed, 126 s
    PASS  crossings    9 of 9 items passed, 153 s
    PASS  coverage     3 of 3 items passed, 183 s
    PASS  grid         7 of 7 items passed, 384 s
    PASS  equiv        6 of 6 items passed, 517 s
    PASS  electrical   19 of 19 items passed, 652 s
    PASS  parasitics   3 of 3 items passed, 653 s
    PASS  slack        54 of 54 items passed, 662 s
    PASS  corners      14 of 14 items passed, 664 s
    PASS  rtl          7 of 7 items passed, 729 s
    PASS  lvs          7 of 7 items passed, 1105 s
    PASS  power        4 of 4 items passed, 1353 s
    PASS  macros       15 of 15 items passed, 1631 s
    PASS  exceptions   3 of 3 items passed, 1729 s
    FAIL  clocks       20 of 24 items passed, 1730 s
    PASS  constrained  26 of 26 items passed, 1730 s
    PASS  sdc          33 of 33 items passed, 1730 s
    OPEN  ir           0 of 2 items passed, 2072 s
    PASS  gatesim      24 of 24 items passed, 2273 s
    PASS  routing      6 of 6 items passed, 2686 s
    OPEN  mutants      1 of 2 items passed, 3205 s
    PASS  drc          3 of 3 items passed, 4677 s
    FAIL  levels       0 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       24 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL trombone_rcu (not signed off): 25 passed; failed: clocks, levels; open: mutants, ir; not applicable: frozen, antenna, rebuilt, faults, record

Setup slack is +0.016 ps at SS, the least of every mode and corner, and hold
slack +14.4 ps. Sign-off read the pending rows when it started, before the
four port skew rows below were added, so clocks shows as failed rather than
open. levels fails because the lane's last whole run (lane-signoff-4) was on
the layout before its port buffers and failed there. DRC, LVS, routing,
crossings, equivalence and the gate-level simulation pass.

Against top-signoff-1, port skew now passes at SS in both modes, and of the
twelve failures there only four remain, at TT and FF, on one register: the
second stage of the ``rst_core_n`` synchronizer, 50 to 56 ps from the mean
of the 783 port registers against 47 ps::

    fail port_skew/func/TT/clk_core: 0.050262 ns (at most 0.047059), u_core_reset.u_sync.stage2_q$_SDFF_PP0_/CLK at 0.4511, mean 0.4008; 1 of 783 port registers over
    fail port_skew/func/FF/clk_core: 0.055823 ns (at most 0.047059), u_core_reset.u_sync.stage2_q$_SDFF_PP0_/CLK at 0.4054, mean 0.3496; 1 of 783 port registers over

The synchronizer is clocked late on the ungated registers' tap, whose tree
reaches it last. The next step is to take its clock pin from an earlier
branch of that tree in the routed ECO; it was found too late in this run to
be laid out and checked again.

The drop reads 4.84% on VDD and 5.14% on VSS against the top's 1.6%, from
5.01% and 5.84%; the cause and the attempts are in top-ir-1. The mutant score
is unchanged at 25 of 30. The project's own checks on the same layouts (the
README gives each figure) all pass but flat timing, which misses by 15.9 ps
at the slow corner on the ray input ports, while sign-off's slack passes in
every mode and corner.
