eco1-layout: functional ECO 1 on release 1.3's routed top
==========================================================

ECO 1 fixes two faults of the ``bist_start`` pin (``runs/eco1_bench.rst``)
on release 1.3's final top database, which ``make`` rebuilds from the frozen
scripts. The RTL change is ``eco/rtl.patch``: the pin edge is taken after the
state machine's case, so that it wins over the clear of the request that ends
in the same cycle, and the stream's hold includes the edge itself, so that no
beat is taken after ``cluster_idle`` was last sampled. The lanes are not
touched.

Changed registers
-----------------

The patched copy was synthesized with the release's script and settings
(``make eco-synth``, 38,243 cells against the release's 38,090, since the
synthesis is global and renames its nets). ``make eco-registers`` simulates
both synthesized netlists from the same 512 random states of every register,
input port and block output, and compares all 24,892 register, clock gate and
block inputs and output ports::

    changed registers: u_config.pin_pending_q$_SDFFE_PP0P_/D differs
    changed registers: u_ingress.ready_q$_SDFF_PP1_/D differs
    changed registers: PASS, 2 as expected

``pin_pending_q`` is the pin request itself. ``ready_q`` is the register
behind ``s_ray_tready``, whose next state reads the request as its hold term,
and that term now includes the pin edge. No other register's next state
changed. ``make check-eco-registers-bad`` gives the comparison the release's
netlist twice, where it must fail, and it does (``found none``).

The ECO stage
-------------

``eco/functional_eco.tcl`` runs in the router on the release's
``6_final.odb`` and writes the ECO build's ``5_route.odb``, from which the
release's final stage (report, DEF, netlist, SPEF and GDS) runs in
``build/flow/trombone_rcu_eco1``. Every placed cell is locked first.

For ``pin_pending_q`` the old cone holds 25 cells up to the registers, and
three of them (an OA211, an AO32 and the inverter of the register's own
output) are read by nothing else, so they are removed. The new cone is
copied from the patched synthesis (``eco/cone.py``): 11 cells, with the
buffers of the synthesized netlist left out, joined to the outputs of
``state_q[2:0]``, ``from_packet_q``, ``pin_q``, ``pin_prev_q``, the core
reset synchronizer and ``pin_pending_q`` by name, and to ``test_mode``
through the net of its buffer tree nearest the register.

The new cone of ``ready_q`` would be 24 cells, and it carries the 380 ps
input path from ``s_ray_tvalid``, which has 59 ps to spare in release 1.3.
Placed among its leaves, the copy missed that path by 481 ps in the flow's
timing. Only the hold term changes, so the stage keeps the routed cone and
moves its two pins on ``pin_pending_q``'s output (``_65621_/A2`` and ``A3``,
an OA331) onto a new OA31 with an inverter, which compute
``pin_pending_q_n & (pin_q_n | test_mode | pin_prev_q)``.

The first placement put every new cell beside ``pin_pending_q``. The
inverter of ``state_q[1]``'s output then sat 40 um from the register, whose
net's slew rose from 58 to 169 ps, and a path of the hit merge through that
register lost 60 ps (flow WNS +24.8 to -1.8 ps). Each new cell now goes to
the weighted mean of the pins that it joins, with a register's output
counted three times, and the flow's WNS stays at +24.8 ps. The fill around
each place (907 fill and decap cells) is taken out, the new cells are
legalized with every other cell locked (the legalizer moved new cells by
6.0 um in all, 3.3 um at most), the touched nets lose their wires and are routed again
incrementally, and the gaps are refilled.

.. code-block:: text

    eco: u_config.pin_pending_q$_SDFFE_PP0P_ has 25 cells in its cone, 3 read by it alone
    eco: 11 cells added
    eco: _65621_/A2 of u_ingress.ready_q$_SDFF_PP1_ takes the new hold term
    eco: _65621_/A3 of u_ingress.ready_q$_SDFF_PP1_ takes the new hold term
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.
    eco: 0 antenna violations after routing

No timing repair was needed. In the flow's timing with extracted wires, the
worst path through a new cell has +428.9 ps of setup slack at SS and +72.4
ps of hold slack, and the design's worst slacks stay at +24.8 ps setup and
+14.5 ps hold, as before the change.

What changed
------------

``eco/def_diff.py`` compares the two final top DEFs by name (fill and decap
cells counted apart):

.. list-table::
   :header-rows: 1

   * - Change
     - Count
     - Names
   * - cells removed
     - 3
     - ``_65773_`` (INVx1), ``_65774_`` (AO32x1), ``_65775_`` (OA211x2)
   * - cells added
     - 13
     - ``eco1_39741``, ``eco1_39742``, ``eco1_39747``, ``eco1_42625``,
       ``eco1_66039``, ``eco1_66041``, ``eco1_66204`` (INVx1),
       ``eco1_44340``, ``eco1_50196`` (AND2x2), ``eco1_66040`` (AND3x1),
       ``eco1_66203`` (AO331x1), ``eco1_hold_prev`` (INVx1),
       ``eco1_hold_term`` (OA31x2)
   * - cells moved or resized
     - 0
     -
   * - fill and decap cells
     - 123
     - around the new cells
   * - nets added
     - 13
     - the new cones' nets, ``eco1_hold_n`` and ``eco1_hold_prev_q``
   * - nets removed
     - 3
     - ``_38329_``, ``_38330_``, ``_38331_``, the old cone's
   * - nets whose pins changed
     - 15
     - the leaves' outputs ``_10170_``, ``_10171_``, ``_10172_``,
       ``_10406_``, ``_10493_``, ``_10497_``, ``_10600_``, ``_10601_``,
       ``net22455`` and ``net22833``, and ``_14861_``, ``_35238_``,
       ``_38328_``, ``net12630``, ``net22059``, which lost a load
   * - nets routed again with the same pins
     - 3
     - ``_13425_``, ``net15620``, ``net20822``, moved aside by the router

Sign-off of the development build (eco1-signoff-1)
--------------------------------------------------

``signoff run signoff/trombone_rcu_eco1.toml -j 6 --record`` on the
development build passed every check but ``levels``, which failed because
the lane's sign-off report in that build was a copy from run release-1.3,
whose lane GDS differs from the rebuilt one in its time stamps. The
figures that sign-off's ``frozen`` check gives:

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO 1
     - Goal
   * - ``cells_added``
     - 13
     - at most 40
   * - ``cells_removed``
     - 3
     - at most 40
   * - ``cells_moved``
     - 0
     - 0
   * - ``cells_resized``
     - 0
     -
   * - ``nets_rerouted``
     - 34
     - at most 563 (1% of 56,379)
   * - setup slack, every mode and corner
     - +36.56 ps (release 1.3 +36.55)
     - at least +10 ps
   * - hold slack, every mode and corner
     - +14.57 ps (release 1.3 +14.60)
     - at least +10 ps

Sign-off's ``equiv`` proved the routed netlist equal to the patched
synthesis, its ``rtl`` check compared it with the patched RTL (43 of 35,537
points rest on random runs), and the bench passed with the patched
testbench. Mutants caught 29 of 30 (20 of 20 in control logic), and coverage
was 100% of lines and branches. ``make eco-equivalence`` then proved the
ECO's routed top equal to the patched RTL with the team's equivalence
checker in 23 s (``runs/eco1_equivalence.rst``).

Every own check passed on the ECO build (``make eco-own-checks`` and ``make
eco-check-ir-drop``), with the figures of release 1.3: flat timing +18.0 ps
setup at SS and +14.5 ps hold at FF, ``clk_core`` insertion 593.8 ps and
skew 88.3 ps, SLVT 9.08% (22,847 of 251,671 cells), idle 4.95% and one lane
39.47% of full load, and the flat drop of 1.18% and 1.10% at the lanes' pins
with 1.56% and 1.84% at the worst cell.

Sign-off's power figure of this run counted the top's own cells only
(43.30 mW), because the lane's report did not judge the rebuilt GDS. For the
record that the release run compares against, ``levels`` and ``power`` were
run again with ``--record`` on the same build, with run release-1.3's lane
GDS and lane report in place (run eco1-signoff-2). ``levels`` then passed,
each lane counted with the 63.82 mW of its own run, and ``power_mw`` came to
298.57 mW, as in release 1.3.
