Trombone-RCU power report
=========================

This is the power report for hand-off of release 1.5. Every figure comes
from run release-1.5, which ran ``make signoff`` in a fresh clone of commit
9f52753 and built both levels from synthesis to the routed netlists and
extracted parasitics that are handed over. The SRAMs have a typical view
only, so every figure that includes an SRAM is an estimate.

Power of the workloads
----------------------

``make check-power`` measures standard-cell power at the TT corner in the
functional mode. Each workload is a run of the testbench on the RTL, which
finds the window given below. The same run is then simulated on the final
netlists of both levels, and its activity over that window is replayed in
the power analysis. Activity was known on all 1,037,689 pins.

The SRAM column is the SRAMs' power from their Liberty views under the same
activity, so it is an estimate.

.. list-table::
   :header-rows: 1

   * - Workload
     - Window (ns)
     - Top (mW)
     - Four lanes (mW)
     - Standard cells (mW)
     - SRAMs (mW, estimate)
   * - full load (``workload``)
     - 68.5 to 24,146.0
     - 20.036
     - 59.324
     - 79.360
     - 139.570
   * - idle (``idle``)
     - 2,122.1 to 5,890.1
     - 3.816
     - 0.438
     - 4.254
     - 5.564
   * - one lane busy (``one_lane``)
     - 256.9 to 54,414.4
     - 17.772
     - 14.010
     - 31.783
     - 43.148

Standard-cell power at idle is 5.36% of full load (limit 15%), and with one
lane busy it is 40.05% (limit 45%). At idle the top takes 3.8 mW, 2.6 mW of
it in its clock, and each lane, whose clock gate is off, about 0.11 mW.

Standard-cell power by level and group at full load (mW):

.. list-table::
   :header-rows: 1

   * - Level
     - Clock
     - Sequential
     - Combinational
   * - ``trombone_rcu``
     - 8.599
     - 9.553
     - 1.885
   * - ``u_lane0``
     - 3.586
     - 7.669
     - 3.326
   * - ``u_lane1``
     - 3.573
     - 7.669
     - 3.451
   * - ``u_lane2``
     - 3.641
     - 7.809
     - 3.428
   * - ``u_lane3``
     - 3.669
     - 7.900
     - 3.603

Sign-off's power
----------------

Sign-off's own power check runs its workload window (20,644 ns) on each
level's netlist alone at TT. It counts the SRAMs' Liberty power and adds the
specification's estimate to each SRAM (1.5 mW for a 256x32 or a stack, 3 mW
for a 256x128, 5 mW for a 256x256 or 64x256). It passes at both levels.

.. list-table::
   :header-rows: 1

   * - Level
     - Total (mW)
     - Standard cells (mW)
     - SRAMs and lanes (mW)
   * - ``rcu_lane``
     - 63.57
     - 14.59
     - 48.99 (ten SRAMs)
   * - ``trombone_rcu``
     - 297.92
     - 19.32
     - 278.60 (three SRAMs, and four lanes at 63.57 mW each)

Static IR drop
--------------

The specification allows 3% per rail at 1.25 times full-load power, which is
2.4% at full load, shared as 0.8% in a lane and 1.6% at the top. Both checks
below load every instance with its sign-off power at full load and TT, 0.7 V,
and feed the top from the bump map of the integration notes (38 VDD and 37
VSS bumps, six feed points under each pad).

Sign-off analyses each level on its own. In the lane it feeds the supply
pins' M6 shapes ideally, and at the top it draws each lane's current at the
middle of each of the lane's M6 supply straps.

.. list-table::
   :header-rows: 1

   * - Level
     - VDD
     - VSS
     - Limit
   * - ``rcu_lane``
     - 0.692% (4.84 mV)
     - 0.693% (4.85 mV)
     - 0.8%
   * - ``trombone_rcu``
     - 1.545% (10.8 mV, in lane 0)
     - 1.090% (7.63 mV, in lane 3)
     - 1.6%

The project's drop check (``make check-ir-drop``) analyses both levels flat,
with each lane's cells and supply wiring in its place, 297.92 mW in all. It
reads the top's share at the lanes' supply pins on zero-power probes along
each lane's M6 straps, against 1.6%, and the drop at every cell, against
2.4%.

.. list-table::
   :header-rows: 1

   * - Part
     - VDD, top's share at the pins
     - VDD, any cell
     - VSS, top's share at the pins
     - VSS, any cell
   * - ``u_lane0``
     - 1.139%
     - 1.586%
     - 1.407%
     - 2.186%
   * - ``u_lane1``
     - 1.092%
     - 1.540%
     - 1.347%
     - 2.111%
   * - ``u_lane2``
     - 1.087%
     - 1.457%
     - 1.351%
     - 2.114%
   * - ``u_lane3``
     - 1.104%
     - 1.552%
     - 1.567%
     - 2.099%
   * - top's own cells
     -
     - 0.645%
     -
     - 0.717%

The worst cell of every lane is its stack SRAM at the lane's north edge. The
top's share at the lanes' pins is within 1.6% by 0.46 points on VDD and by
0.03 points on VSS, at lane 3's pins. The drop at any cell is within 2.4% by
0.21 points on VSS, at lane 0's stack SRAM.
