lane-signoff-4: the lane of lane-route-2 at sign-off
====================================================

A whole run on lane-route-2 (``signoff run signoff/rcu_lane.toml --out
build/signoff/lane_pre``) passed 27 checks, mutants included (26 of 30
with the draw of the new RTL), and failed two::

    FAIL  electrical   18 of 19 items passed, 390 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: l2_rsp_data[128]
    FAIL  record       24 of 25 items passed, 0 s
            fail wire_length_um: 3.3556e+05, recorded as 3.2829e+05 (within 6.57e+03)
    SIGNOFF FAIL rcu_lane (not signed off): 27 passed; failed: electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

The routed ECO now buffers every switching input port (lane-route-2). The
layout checks were then run again on the new layout with ``--only`` (``--out
build/signoff/lane_post``), and every one passed::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    4 of 4 items passed, 25 s
    PASS  size         2 of 2 items passed, 32 s
    PASS  grid         7 of 7 items passed, 36 s
    PASS  structure    7 of 7 items passed, 36 s
    PASS  design       14 of 14 items passed, 77 s
    PASS  equiv        6 of 6 items passed, 153 s
    PASS  lvs          7 of 7 items passed, 159 s
    PASS  routing      6 of 6 items passed, 673 s
    PASS  parasitics   3 of 3 items passed, 726 s
    PASS  electrical   19 of 19 items passed, 726 s
    PASS  corners      14 of 14 items passed, 731 s
    PASS  slack        54 of 54 items passed, 731 s
    PASS  rtl          7 of 7 items passed, 1060 s
    PASS  power        3 of 3 items passed, 1069 s
    PASS  macros       15 of 15 items passed, 1106 s
    PASS  ir           2 of 2 items passed, 1340 s
    PASS  exceptions   3 of 3 items passed, 2192 s
    PASS  constrained  26 of 26 items passed, 2193 s
    PASS  clocks       15 of 15 items passed, 2193 s
    PASS  sdc          29 of 29 items passed, 2194 s
    PASS  drc          3 of 3 items passed, 2265 s
    PASS  gatesim      24 of 24 items passed, 2941 s
    SIGNOFF PARTIAL rcu_lane (not signed off): 23 passed; not run: bench, coverage, mutants, crossings, frozen, antenna, rebuilt, levels, goals, faults, record

Setup slack is +12.8 ps at SS and hold slack +12.3 ps at FF, and the drop
0.69% against the lane's 0.8%. The record moved with the new RTL's layout,
so it was renewed with ``--only bench,size,placement,routing,power,slack,
exceptions,record --record`` (``build/signoff/lane_rec``)::

    PASS  placement    4 of 4 items passed, 26 s
    PASS  size         2 of 2 items passed, 38 s
    PASS  routing      6 of 6 items passed, 550 s
    PASS  bench        15 of 15 items passed, 558 s
    PASS  slack        54 of 54 items passed, 574 s
    PASS  power        3 of 3 items passed, 703 s
    PASS  exceptions   3 of 3 items passed, 1759 s
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PARTIAL rcu_lane (not signed off): 7 passed; not applicable: record; not run: lock, design, coverage, mutants, gatesim, equiv, rtl, structure, crossings, frozen, macros, grid, antenna, ir, drc, lvs, corners, parasitics, clocks, electrical, sdc, constrained, rebuilt, levels, goals, faults

Not run on the final lane layout: crossings, which searches the final
netlist and passed on the first layout, and coverage and mutants, which read
the RTL and the testbench only and passed in the first run. The final lane
layout has not had one whole run.
