Trombone-RCU integration notes
==============================

Trombone-RCU is delivered as one hard block, ``trombone_rcu``, with the ray
lane ``rcu_lane`` hardened inside it four times. The chip carries four such
clusters. The block's outline is 766.368 x 255.42 um, and it has one supply,
VDD and VSS, with no power switching. Its ports are specified in the
interface specification (*Trombone-RCU interface*), and its structure and
budgets in the implementation plan. Every figure below names the run that
measured it (``runs/``). The SRAM views are typical only, so every figure
that touches an SRAM is an estimate.

Placement on the chip
---------------------

You place each cluster in R0, so that ``clk_core`` enters at its southwest
corner, where the chip's clock spine drops in.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Clock
     - Budget outside the cluster
   * - ray and configuration input (``s_ray_*``)
     - west, where the front end abuts
     - ``clk_core``
     - 380 ps in both directions
   * - hit output (``m_hit_*``)
     - east
     - ``clk_core``
     - 420 ps in both directions
   * - refill read master (``m_refill_*``)
     - south, toward the router
     - ``clk_noc``
     - 500 ps in both directions
   * - test pins (``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``,
       ``bist_*``)
     - south
     - ``clk_core``
     - 470.588 ps, and 5 ns in scan shift
   * - clocks and resets
     - south, ``clk_core`` at the southwest corner
     -
     - asynchronous

The budgets count from the mean clock arrival at each interface's registers,
which is the chip's balanced clock, so you time your side of each interface
against that arrival and not against the edge at the ``clk_core`` pin. Every
port expects a BUFx4 driver and a 5 fF load. The cluster routes signals on M2
to M7 and carries only its supply straps on M8 and M9.

Clocks
------

``clk_core`` runs at 1.0625 GHz (941.176 ps). A trunk on M6 and M7 runs from
the southwest corner to the middle of the lane row and splits as an H to the
four lane clock gates. The top's own registers sit behind region copies of
their clock gates, which are balanced to the lanes' registers on the routed
tree, and the registers that drive the lanes' inputs are brought later than
the rest. Each SRAM is clocked about one region tree early. Measured through
both levels with extracted parasitics (run top-route-11, ``make
check-clock-insertion``):

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion to the earliest register (ps)
     - Insertion to the latest register (ps)
     - Skew (ps)
   * - SS, 0.63 V, 100 C
     - 505.6
     - 581.4
     - 75.8
   * - TT
     - 401.0
     - 474.8
     - 73.8
   * - FF
     - 344.1
     - 420.5
     - 76.5

The figures are late arrivals with the 5% derates, and the specification's
limits of 595 ps and 100 ps apply at SS. The lanes' registers are clocked at
546.5 to 581.0 ps at SS, 446.5 to 474.8 ps at TT and 393.9 to 420.5 ps at FF,
and the top's at 505.6 to 581.4 ps, 401.0 to 464.6 ps and 344.1 to 404.0 ps.
You balance the chip's ``clk_core`` to the fusion cluster with these insertion
delays. The latest register is 13.6 ps inside the limit at SS. The 29 scan
lockup latches on ``clk_core`` open while the clock is low and are not
counted.

``clk_noc`` is the router's 1.0 GHz clock. It is asynchronous to
``clk_core``, drives only the refill engine, and has a small tree of its own
near the south edge. In scan shift the tester drives both clocks at 100 MHz
through their own pins.

Power
-----

VDD and VSS come from a bump array at a 50 um pitch, one site in each 50 um
square, which the two rails share in a checkerboard. The array has 15 columns
centred on the die and 5 rows, the north one 12 um inside the die's north
edge, with the first site at (33.184, 43.42) um from the cluster's origin.
That site and every site an even number of steps from it in x and y together
is VDD, and the others are VSS, which gives 38 VDD and 37 VSS bumps. Each
16 um pad feeds the two 4 um M9 straps of its rail under it. M9 covers the die
with 4 um straps 1 um apart, VDD and VSS in turn, a VDD strap's centre 2.5 um
east of each bump column and a VSS strap's 2.5 um west of it. Every lane's
centre line is within 9.4 um of a bump column. M8 runs 1.7 um straps 1 um
apart, each rail every 5.4 um, over every pair of the lanes' M6 supply straps.
M7 keeps a VSS and VDD pair every 10.752 um, and a band of six pairs covers
each lane's centre line. The bump table (``flow/trombone_rcu/bump_table.txt``)
is the source of the M9 straps, of sign-off's feed points and of the project's
own drop check. The chip's bump array must put a site of the same rail on each
of these sites where the cluster is placed. Every pad lies inside the die.

Standard-cell power of the routed netlists at TT (run release-1.5, ``make
check-power``), with the SRAMs' estimates of the specification on top:

.. list-table::
   :header-rows: 1

   * - Workload
     - Top (mW)
     - Four lanes (mW)
     - Standard cells (mW)
     - SRAM estimate (mW)
   * - full load (the testbench's sustained workload)
     - 20.0
     - 59.3
     - 79.4
     - 139.6
   * - idle (clocks running, no rays)
     - 3.8
     - 0.4
     - 4.3 (5.36% of full load)
     - 5.6
   * - one lane busy
     - 17.8
     - 14.0
     - 31.8 (40.05% of full load)
     - 43.1

The static drop budget is 3% per rail at 1.25 times full-load power, 1.6%
of it at the top and 0.8% in each lane, which is 2.4% in all at full load.
The project's own check (``make check-ir-drop``) analyses both levels flat at
full load with sign-off's power of every instance, and reads the top's share
at the lanes' supply pins on probes along their M6 straps. In run
release-1.5 it read the top's share at the lanes' pins as 1.139% on VDD and
1.567% on VSS against 1.6%, and the worst cell, a stack SRAM at a lane's
north edge, at 1.586% and 2.186% against 2.4%. Sign-off, which draws each
lane's current at the middle of each of its M6 supply straps, reads 0.69%
in the lane and 1.54% on VDD and 1.09% on VSS at the top. Both sets of
figures rest on the bump map above, the SRAMs' typical views and the
specification's SRAM estimates. The *Trombone-RCU power report* gives them
in full.

Resets
------

``rst_core_n`` and ``rst_noc_n`` are active low and sampled by
synchronizers inside the cluster, so you need no synchronization on the chip
side. Each takes effect at the first edge of its domain's clock after the
pin falls. Hold each one low for at least 32 ``clk_noc`` cycles (32 ns) with
both clocks running.

.. list-table::
   :header-rows: 1

   * - Reset
     - What the cluster does
   * - ``rst_core_n`` alone
     - Drops every ray queued or in flight without a record, clears the
       volume registers, invalidates every cache and clears BIST results. The
       refill FIFOs reset on both sides, and bursts already outstanding are
       taken to ``rlast`` and discarded before a new AR.
   * - ``rst_noc_n`` alone
     - Resets the refill engine. The router is taken to have dropped every
       burst in flight, and the L2 issues every waiting miss again, so every
       ray in flight still gets exactly one record.
   * - both
     - As for ``rst_core_n``, with nothing outstanding.

After ``rst_core_n`` the volume must be set up again before rays are sent.
No AR is issued until both domains are out of reset and the FIFO handshake
has completed, 9 to 13 ``clk_noc`` cycles after the later release.

Test access
-----------

.. list-table::
   :header-rows: 1

   * - Pin
     - Use
   * - ``test_mode``
     - static, high for scan shift and capture; forces every clock gate on
       and every SRAM chip enable off
   * - ``scan_en``
     - scan shift enable
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - eight chains, each a top segment followed by one lane chain
   * - ``bist_start``
     - a rising edge with ``test_mode`` low starts memory BIST
   * - ``bist_done``
     - high from the end of a BIST run until the next start
   * - ``bist_fail``
     - valid while ``bist_done`` is high, high if any SRAM failed

Each chain holds 5,644 or 5,645 flops, 1,324 in the top's segment and 4,320
or 4,321 in the lane's, with a lockup latch where it passes from ``clk_noc``
to ``clk_core`` flops (run release-1.5, ``make check-scan-shift``). The
kit's scan flop has only an inverted output, so chains 0, 2, 4 and 6 invert
the data that they shift and the others do not. Scan shift runs at 100 MHz and capture is
timed as the functional mode. BIST runs March C- over all 43 SRAMs at speed
on ``clk_core`` in about 2,600 cycles. It can also be started by a
configuration packet, which then also sends a status record on the hit
stream. Either way it ends with every cache invalid and keeps the volume
registers, so rays after it need no new volume setup. Started by
``bist_start`` on a quiet cluster, it ends at a fixed cycle, given in the
interface's Memory BIST section.

Views
-----

``make views`` builds every view from a clean checkout into
``build/views/LEVEL``, after both levels are routed.

.. list-table::
   :header-rows: 1

   * - View
     - Levels
     - Use
   * - GDS
     - both (the lanes merged into the top)
     - the layout
   * - LEF abstract
     - both
     - placement; the lane's is the one the top is built with. The top's
       supply pins carry its whole grid, M1 to M9
   * - Liberty, SS, TT and FF
     - both, each corner written in a session of its own without port
       drivers
     - chip timing; the top's carries its own registers' clock latency, and
       times the lanes by their own views
   * - netlist
     - both
     - the final Verilog with stitched scan chains
   * - SPEF, SS, TT and FF
     - both
     - the kit has one set of extraction rules, so the three are the same
       extraction
   * - SDC, ``func``, ``shift`` and ``bist``
     - both
     - the constraints with the mode fixed

Every timing view that touches an SRAM is an estimate, since the SRAMs have
a typical view only. The top's Liberty leaves out the exceptions that its
writer cannot carry, so the ten-cycle paths to ``scan_out`` stand in it as
single-cycle arcs. At SS, with an ideal clock edge and the smallest load, it
gives the scan outputs 0.86 to 1.35 ns after ``clk_core``, against 0.75 to
0.80 ns for ``m_hit_tdata`` (run release-1.5, ``make views``). Time the scan
outputs in scan shift at 100 MHz, as the cluster's own constraints do.

Changes from release 1.4
------------------------

Release 1.5 is a new layout of both levels from synthesis. Use its views in
place of release 1.4's.

.. list-table::
   :header-rows: 1

   * - Change
     - What you see
   * - A ray whose round-up to the step on entering SAMPLE mode passes
       ``2^20 - 1`` ends as a miss, as the interface's Ray walk section
       states.
     - Release 1.4 gave such a ray no record, and the cluster then took no
       beat until a core reset. Only a descriptor outside the front end's
       rules (``t_end`` above its limit, or a direction much shorter than a
       unit vector) reaches this case.
   * - The fix of the ``bist_start`` pin that release 1.4 carried as
       functional ECO 1 is in the RTL.
     - The same behaviour as release 1.4.
   * - The supply bumps stand on the 50 um array of the Power section above,
       which VDD and VSS share.
     - The chip's bump array must match the new map. Release 1.4 had a
       grid of its own for each rail.
   * - The top's pins stand on the same edges, within 4.8 um of their
       release 1.4 places. The lane's pins have not moved, and the outline
       is the same.
     - Take the new abstract and place the chip's drivers of the top's
       ports again.
