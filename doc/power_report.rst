Trombone-RCU power report
=========================

This is the power report for hand-off. It was written from the output of
``make check-power`` on the routed netlists and extracted parasitics of both
levels (runs lane-route-2 and top-route-10, in the release-1.2 run of ``make
signoff``), at the TT corner in the
functional mode. Each workload is a run of the testbench on the RTL, whose
activity is replayed on the final netlists over the window given. Activity
was known on every pin.

The SRAM column is the SRAMs' power from their Liberty views under the same
activity. Those views are typical only, so it is an estimate. The drop check
takes sign-off's power of each instance, which adds the specification's
estimate to each SRAM's Liberty power (1.5 mW for a 256x32 or a stack, 3 mW
for a 256x128, 5 mW for a 256x256 or 64x256).

.. list-table::
   :header-rows: 1

   * - Workload
     - Window (ns)
     - Top (mW)
     - Four lanes (mW)
     - Standard cells (mW)
     - SRAMs (mW, estimate)
   * - full load
     - 68.5 to 24,146.0
     - 19.653
     - 60.223
     - 79.876
     - 139.585
   * - idle
     - 2,122.1 to 5,890.1
     - 3.531
     - 0.424
     - 3.955
     - 5.564
   * - one lane busy
     - 256.9 to 54,414.4
     - 17.332
     - 14.195
     - 31.527
     - 43.162

Standard-cell power at idle is 4.95% of full load (limit 15%), and with one
lane busy 39.47% (limit 45%). Against release 1.1 the top takes 6.28 mW less
at full load and 1.96 mW less at idle: the dispatcher's ray data and the L2
tags are clocked only when they load, and the top has about 25,000 fewer
buffers (runs top-cells-2 and top-route-10).

Standard-cell power by level and group at full load (mW):

.. list-table::
   :header-rows: 1

   * - Level
     - Clock
     - Sequential
     - Combinational
   * - ``trombone_rcu``
     - 8.196
     - 9.557
     - 1.900
   * - ``u_lane0``
     - 3.744
     - 7.662
     - 3.394
   * - ``u_lane1``
     - 3.731
     - 7.662
     - 3.521
   * - ``u_lane2``
     - 3.804
     - 7.802
     - 3.498
   * - ``u_lane3``
     - 3.832
     - 7.893
     - 3.679

Sign-off's own power check runs its workload on each level's netlist alone
and counts the SRAM models' own power as well, with the specification's
estimate added to each SRAM. It read 63.8 mW for the lane and 298.6 mW for
the top in run release-1.2, and passes at both levels.

The project's drop check (``make check-ir-drop``) loads every instance with
sign-off's power, each lane's cells with the lane run's, and analyses both
levels flat at full load with sign-off's feed points and layer resistances.
It reads the top's share of the drop at the lanes' supply pins on zero-power
probes along each lane's M6 straps, against 1.6%, and the drop at every cell,
against 2.4%. Sign-off's drop check feeds each lane at the middle of each of
its M6 supply straps instead (run top-ir-2). In run release-1.2 the check
read the top's share at the lanes' pins as 1.18% on VDD and 1.10% on VSS
against 1.6%, and the worst cell at 1.56% and 1.84% against 2.4%, at full
load, and sign-off 0.69% in the lane and 1.41% at the top on
each rail.
