top-signoff-1: top-route-4 and the top's whole sign-off run
============================================================

top-route-4 widened the top's M9 straps to 4 um and its M8 straps to 2 um
(``flow/trombone_rcu/pdn.tcl``). It routed with no router violation, and its
timing ECO closed at the flow's extraction (setup +15.3 ps, hold +14.7 ps,
TNS 0). ``signoff run signoff/trombone_rcu.toml --record`` then ran whole on
it. Two earlier whole runs were stopped part way: in the first the SDC was
changed while it ran, and the second still had the comparison and crossing
entries that ``--only`` runs had since corrected.

Sign-off
--------

The verdict lines of the run, in the order they finished::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 36 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 52 s
    PASS  design       14 of 14 items passed, 76 s
    PASS  placement    4 of 4 items passed, 131 s
    PASS  crossings    9 of 9 items passed, 164 s
    PASS  coverage     3 of 3 items passed, 246 s
    PASS  equiv        6 of 6 items passed, 276 s
    PASS  rtl          6 of 6 items passed, 286 s
    PASS  grid         7 of 7 items passed, 498 s
    PASS  bench        16 of 16 items passed, 614 s
    PASS  parasitics   3 of 3 items passed, 712 s
    PASS  electrical   19 of 19 items passed, 713 s
    PASS  slack        54 of 54 items passed, 735 s
    PASS  corners      14 of 14 items passed, 740 s
    PASS  power        4 of 4 items passed, 893 s
    PASS  lvs          7 of 7 items passed, 1131 s
    FAIL  ir           0 of 2 items passed, 1256 s
    PASS  macros       15 of 15 items passed, 1689 s
    PASS  exceptions   3 of 3 items passed, 2112 s
    FAIL  constrained  25 of 26 items passed, 2112 s
    FAIL  clocks       12 of 24 items passed, 2112 s
    PASS  sdc          33 of 33 items passed, 2113 s
    PASS  gatesim      24 of 24 items passed, 2180 s
    PASS  routing      6 of 6 items passed, 2803 s
    OPEN  mutants      1 of 2 items passed, 3679 s
    PASS  drc          3 of 3 items passed, 5450 s
    OPEN  levels       0 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       24 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL trombone_rcu (not signed off): 24 passed; failed: ir, clocks, constrained; open: mutants, levels; not applicable: frozen, antenna, rebuilt, faults, record

The failing and open items::

    fail drop/VDD: 5.0099 % (at most 1.6), 35.1 mV at u_lane0 (92.772, 193.137)
    error drop/VSS: power.sources: ['M9', 13.08, 3.08] lies on no wire of VSS
    fail port_skew/func/SS/clk_core: 0.17013 ns (at most 0.047059), u_core_reset.u_sync.stage2_q$_SDFF_PP0_/CLK at 0.4067, mean 0.5768; 523 of 783 port registers over
    fail port_skew/func/SS/clk_noc: 0.12868 ns (at most 0.05), u_noc_reset.u_sync.stage2_q$_SDFF_PP0_/CLK at 0.122, mean 0.2507; 2 of 181 port registers over
    fail port_hold: 4 ports are timed against a clock for setup, with hold cut (give an asynchronous one a set_max_delay): scan_in[1], scan_in[2], scan_in[3], scan_in[4]
    fail all: 25 of 30 mutants caught (mutants, listed)
    fail rcu_lane: build/signoff/rcu_lane/report.json says OPEN [open: listed at the block's level]

The port skew fails the same way at TT and FF and in the bist mode. The run
wrote the top's figures to ``runs/signoff.csv``.

Causes and what followed
------------------------

- ir: each VSS bump was fed 2 um east of its strap's middle, because
  the power grid centres its straps on the offset, and the lowest VSS points
  lay below the strap's end. ``flow/trombone_rcu/bumps.tcl`` now puts the
  points on the strap's middle and within its length. The VDD drop, at the
  lanes' pins, is real: sign-off counts each lane at its own run's power,
  about 64 mW with the SRAM models' own power, where the project's check uses
  the specification's SRAM estimates and reads 1.35% VDD and 2.57% VSS from
  the bumps to a lane cell at 1.25 times full load. It stays open.
- constrained: in scan shift the hold exceptions between the clocks also cut
  the hold check from ``scan_in`` into the chains' first flops, which are on
  ``clk_noc``. In shift the exception from ``clk_core`` now starts at the
  registers only.
- clocks: the top's registers on port paths spread over 170 ps at SS,
  because the ray input's registers are ungated and the hit merge's sit
  behind its clock gate (run top-route-2 gives the groups). This is the same
  cause as the open insertion and skew targets, and stays open.

The project's own checks on top-route-4: flat timing passes in every mode at
SS and FF (setup +15.3 ps, hold +14.4 ps), SLVT is 12.3%, idle and one-lane
power are 5.67% and 41.40% of 83.0 mW, the drop from the bumps to a lane cell
is 1.35% on VDD and 2.57% on VSS, and scan shift, BIST on the netlists and
the four-state simulation pass. ``clk_core`` insertion is 717 ps and skew
308 ps, both open.

A later ``signoff run --only constrained,ir`` on the same layout, with the
feed points on the straps and the shift hold exception from registers only,
passed constrained (26 of 26 items) and measured VSS::

    fail drop/VDD: 5.0099 % (at most 1.6), 35.1 mV at u_lane0 (92.772, 193.137)
    fail drop/VSS: 5.8359 % (at most 1.6), 40.9 mV at u_lane1 (286.308, 192.753)
    PASS  constrained  26 of 26 items passed

Both drops stand in ``signoff/pending``. A whole run with these changes has
not been made.
