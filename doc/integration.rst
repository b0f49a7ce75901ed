Trombone-RCU integration notes
==============================

Trombone-RCU is delivered as one hard block, ``trombone_rcu``, with the ray
lane ``rcu_lane`` hardened inside it four times. The chip carries four such
clusters. The block's outline is 766.368 x 255.42 um, and it has a single
supply, VDD and VSS, with no power switching. Its ports are specified in the
interface specification (*Trombone-RCU interface*), and its structure and
budgets in the implementation plan.

Views
-----

=================  ===============================  ==========================================
View               Levels                           Contents
=================  ===============================  ==========================================
abstract LEF       ``rcu_lane``, ``trombone_rcu``   outline, pins, blockages, supply straps
Liberty            ``rcu_lane``, ``trombone_rcu``   slow (SS, 0.63 V, 100 C), typical (TT,
                                                    0.7 V, 25 C) and fast (FF, 0.77 V, 0 C)
GDS                ``rcu_lane``, ``trombone_rcu``   the lane merged into the top
netlist            ``rcu_lane``, ``trombone_rcu``   Verilog with stitched scan chains
SPEF               ``rcu_lane``, ``trombone_rcu``   for each corner
SDC                ``rcu_lane``, ``trombone_rcu``   one for each mode: ``func``, ``shift``,
                                                    ``bist``
power report       ``trombone_rcu``                 full load, idle and one lane, from routed
                                                    netlists
=================  ===============================  ==========================================

The views are to be built by ``make`` from a clean checkout with the installed
tools. The make flow does not build them yet (see Status).

Placement on the chip
---------------------

Each cluster is placed in R0, so that ``clk_core`` enters at its southwest
corner, where the chip's clock spine drops in. The ray input (``s_ray_*``) is
on the west edge, where the front end abuts the cluster. Hit records (``m_hit_*``)
leave on the east edge, and the refill port (``m_refill_*``) is on the south
edge, toward the router. The resets, ``clk_noc`` and the test pins are on the
south edge next to ``clk_core``. The cluster routes signals on M2 to M7 and
carries its power straps on M8 and M9, so chip signals go around it.

Clocks
------

``clk_core`` runs at 1.0625 GHz (941.176 ps). Its insertion delay from the pin
to any ``clk_core`` register of either level is at most 595 ps at SS, and the
skew over those registers is at most 100 ps. You balance the chip's clock to
the fusion cluster with that insertion delay. The cluster's port budgets count
from the mean clock arrival at its interface registers, which is the chip's
balanced clock, so a neighbour must time its side of each interface against
that arrival and not against the edge at the ``clk_core`` pin.

``clk_noc`` is the router's 1.0 GHz clock. It is asynchronous to ``clk_core``,
drives only the refill engine, and has a small tree of its own that is not
balanced with ``clk_core``. In scan shift the tester drives both clocks at
100 MHz through their own pins.

Resets
------

``rst_core_n`` and ``rst_noc_n`` are active low and sampled by synchronizers
inside the cluster, so they need no synchronization on the chip side. Each
takes effect at the first edge of its domain's clock after the pin falls. Hold each one low for at least 32 ``clk_noc`` cycles (32 ns) with
both clocks running. Either reset may be applied alone, and the interface
specification (section Resets) gives what each one does. After
``rst_core_n`` the volume registers are clear, so the volume must be set up
again before rays are sent.

Test access
-----------

========================  ========================================================
Pin                       Use
========================  ========================================================
``test_mode``             static, high for scan shift and capture, which forces
                          every clock gate on and every SRAM chip enable off
``scan_en``               scan shift enable
``scan_in[7:0]``          eight scan chains, each a top segment followed by one
``scan_out[7:0]``         lane chain
``bist_start``            a rising edge with ``test_mode`` low starts memory BIST
``bist_done``             high from the end of a BIST run until the next start
``bist_fail``             valid with ``bist_done``, high if any SRAM failed
========================  ========================================================

Scan shift runs at 100 MHz. Scan capture is timed as the functional mode. BIST
runs March C- over all 43 SRAMs at speed on ``clk_core`` and takes about 2,600
cycles. It can also be started by a configuration packet on the ray stream.
Either way it ends with every cache invalid, so the volume must be set up
again.

Power
-----

VDD and VSS arrive from bumps at 50 um pitch on the cluster's M9 straps,
which are 1.6 um wide with each rail every 50 um, VSS from 11.08 um and VDD
halfway between, measured from the cluster's origin. M8 runs at half that
pitch. The strap positions are set in the top's power grid script
(``flow/trombone_rcu/pdn.tcl``), the bump positions that sign-off feeds are
written by ``flow/trombone_rcu/bumps.tcl``, and the chip's bump grid must be
aligned with them where the cluster is placed. The cluster's static drop budget is 3% per
rail at 1.25 times full-load power. It covers the cluster's own grid from the
M8 and M9 straps down, and the drop in the bumps and package is not part of
it. The SRAMs account for about 81 mW by the specification's estimates.

Status
------

Both levels are routed to GDS, and each has had a whole sign-off run. The lane
is SIGNOFF OPEN with only the mutant score open. The top's state, the figures
and the open items are in the README's table of targets and in
``signoff/pending``, each with the run that measured it. The lane's abstract
(``build/flow/rcu_lane/views/rcu_lane.lef``) and its Liberty views at each
corner are written from the routed lane, each corner in a session of its own,
from constraints without the port drivers. ``make signoff`` rebuilds all of
them. Standard-cell power under the testbench's workload is 67 to 76 mW for
the cluster at TT, with the SRAMs' own estimates on top (run top-route-2).
The design is not signed off, so these are not yet hand-off views.
