lane-signoff-5: the lane passes whole
=====================================

A whole run of sign-off (``signoff run signoff/rcu_lane.toml -j 8``) on the
lane of lane-route-2, with the routed ECO that buffers every switching input
port, passed every check. It is the lane's first whole run that passes, and
the top's levels check needs one on the same GDS and RTL.

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 33 s
    PASS  size         2 of 2 items passed, 40 s
    PASS  grid         7 of 7 items passed, 43 s
    PASS  structure    7 of 7 items passed, 44 s
    PASS  design       14 of 14 items passed, 104 s
    PASS  equiv        6 of 6 items passed, 158 s
    PASS  crossings    4 of 4 items passed, 181 s
    PASS  lvs          7 of 7 items passed, 193 s
    PASS  coverage     3 of 3 items passed, 255 s
    PASS  parasitics   3 of 3 items passed, 261 s
    PASS  electrical   19 of 19 items passed, 262 s
    PASS  slack        54 of 54 items passed, 266 s
    PASS  corners      14 of 14 items passed, 268 s
    PASS  macros       15 of 15 items passed, 294 s
    PASS  rtl          7 of 7 items passed, 582 s
    PASS  routing      6 of 6 items passed, 1020 s
    PASS  exceptions   3 of 3 items passed, 1070 s
    PASS  constrained  26 of 26 items passed, 1071 s
    PASS  clocks       15 of 15 items passed, 1071 s
    PASS  sdc          29 of 29 items passed, 1072 s
    PASS  bench        15 of 15 items passed, 1138 s
    PASS  power        3 of 3 items passed, 1231 s
    PASS  drc          3 of 3 items passed, 1254 s
    PASS  ir           2 of 2 items passed, 1426 s
    PASS  gatesim      24 of 24 items passed, 1580 s
    PASS  mutants      2 of 2 items passed, 1964 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS rcu_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Figures of the run:

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - worst setup, func at SS
     - 0.01275 ns (at least 0), cfg_brick_base[32] to cfg_brick_base_q[32]$_DFF_P_/D
   * - static drop, VDD and VSS
     - 0.692 % (at most 0.8) and 0.693 % (at most 0.8)
   * - mutants
     - 90 % (at least 85), 27 of 30 caught
   * - control mutants
     - 85 % (at least 70), 17 of 20 caught

The run left out nothing but the checks that have nothing to judge (frozen,
antenna, rebuilt, levels and faults). Its figures were not recorded in
``runs/signoff.csv``, which holds those of lane-signoff-4.
