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

::

    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  crossings    9 of 9 items passed
    PASS  bench        16 of 16 items passed
    PASS  slack        54 of 54 items passed
    PASS  power        4 of 4 items passed
    PASS  lvs          7 of 7 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  routing      6 of 6 items passed
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 5.0099 % (at most 1.6), 35.1 mV at u_lane0 (92.772, 193.137)
            error drop/VSS: power.sources: ['M9', 13.08, 3.08] lies on no wire of VSS
    FAIL  clocks       12 of 24 items passed
            fail port_skew/func/SS/clk_core: 0.17013 ns (at most 0.047059), u_core_reset.u_sync.stage2_q$_SDFF_PP0_/CLK at 0.4067, mean 0.5768; 523 of 783 port registers over
            fail port_skew/func/SS/clk_noc: 0.12868 ns (at most 0.05), u_noc_reset.u_sync.stage2_q$_SDFF_PP0_/CLK at 0.122, mean 0.2507; 2 of 181 port registers over
    FAIL  constrained  25 of 26 items passed
            fail port_hold: 4 ports are timed against a clock for setup, with hold cut (give an asynchronous one a set_max_delay): scan_in[1], scan_in[2], scan_in[3], scan_in[4]

The other checks passed or had nothing to judge; the remaining lines of the
run are in the table of ``runs/index.rst`` and below.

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
