top-ir-3: the flat drop at sign-off's powers, on release-1.0's layout
=====================================================================

Sign-off reads 4.84% on VDD and 5.14% on VSS at the top, with each lane
loaded at the middle of each of its M6 supply straps. The project's check
had lumped the lanes too and loaded them at the specification's SRAM
estimates, so neither figure told how much of the drop the top's grid takes
once a lane's current enters over its own cells. ``make check-ir-drop`` now
answers that. It was run once on the layouts and sign-off power tables of run
release-1.0 (lane-route-2 and top-route-7), given through ``POWER_TOP_DEF``,
``POWER_LANE_DEF``, ``IR_TOP_POWER`` and ``IR_LANE_POWER``, and
``make ir-drop-lumped`` once on the same inputs.

The model
---------

The top's final DEF is read with each lane instance replaced by the lane's
cells and supply wiring, moved to the lane's place and named under the lane
instance (``u_lane0/...``). Every instance takes sign-off's power: its row of
``instances.tsv`` plus the SRAM estimate that sign-off adds from
``power.macro_mw``, and every lane copy takes the lane run's rows. Layer
resistances are the platform's per-micron values times each layer's minimum
width, M8 and M9 take M7's, and each of the 225 VDD and 240 VSS feed points of
the bump table is a 4 um box on its M9 strap, as in sign-off. Zero-power
probes stand on each lane's 23 strap pairs at both ends, the middle and every
10 um, 21 to a pair and 483 to a lane.

.. list-table::
   :header-rows: 1

   * - Level
     - Model (mW)
     - Sign-off (mW)
   * - the top's own cells
     - 49.324
     - 49.324 (304.588 less four lanes)
   * - each lane
     - 63.816
     - 63.816
   * - all
     - 304.588
     - 304.588

Of a lane's 63.8 mW, 32.5 mW is the SRAMs' Liberty power and 16.5 mW the
specification's estimate, which sign-off adds on top of it. The standard
cells draw 14.8 mW.

Cross-check with the lanes lumped
---------------------------------

The same model with each lane kept as its abstract reproduces sign-off. Read
at each lane's supply pin (mV):

.. list-table::
   :header-rows: 1

   * - Lane
     - VDD, sign-off
     - VDD, own
     - VSS, sign-off
     - VSS, own
   * - ``u_lane0``
     - 30.71
     - 31.41
     - 34.43
     - 34.41
   * - ``u_lane1``
     - 24.92
     - 25.99
     - 35.99
     - 35.97
   * - ``u_lane2``
     - 30.26
     - 31.19
     - 34.72
     - 34.70
   * - ``u_lane3``
     - 33.91
     - 34.74
     - 29.98
     - 29.96

The worst are 4.96% on VDD and 5.14% on VSS against sign-off's 4.84% and
5.14%. The probes cause the VDD difference. On an abstract they stand on the
lane's pin shapes, and without them the same run reads 30.70, 24.91, 30.25
and 33.90 mV. In the flat model they stand on wires and move no voltage by
more than 0.09 mV.

The router's own grid analysis does not reproduce sign-off. On the lumped
top it read 1.51% on VDD and 1.86% on VSS, and flat it read 2.33% and 4.04%
at the lanes' pins, because it loads a block at another point of its pins.
The analysis therefore runs in OpenROAD (``IR_COMMAND``).

Results
-------

Flat, at full load and 0.7 V (mV, and % of 0.7 V):

.. list-table::
   :header-rows: 1

   * - Part
     - VDD at pins
     - VDD at cells
     - VSS at pins
     - VSS at cells
   * - ``u_lane0``
     - 17.23 (2.46)
     - 20.43 (2.92)
     - 19.16 (2.74)
     - 23.04 (3.29)
   * - ``u_lane1``
     - 16.02 (2.29)
     - 19.38 (2.77)
     - 20.07 (2.87)
     - 23.75 (3.39)
   * - ``u_lane2``
     - 16.36 (2.34)
     - 20.48 (2.93)
     - 19.87 (2.84)
     - 23.35 (3.34)
   * - ``u_lane3``
     - 17.70 (2.53)
     - 21.80 (3.12)
     - 18.73 (2.68)
     - 21.91 (3.13)
   * - the top's cells
     -
     - 10.46 (1.49)
     -
     - 7.94 (1.13)

The check fails: the top's share at the lanes' pins is 2.53% on VDD and
2.87% on VSS against 1.6%, and the worst cell, each lane's stack SRAM, sees
3.12% and 3.39% against 2.4%. Spreading the lanes' current over their cells
roughly halves the share that sign-off reads, but does not bring it under 1.6%.

The drop at the pins grows from about 3 mV on the lanes' south straps to 12
to 15 mV on the straps over the SRAM row, with a peak of 17.7 mV (VDD) and
20.1 mV (VSS) about 40 um from each lane's west edge, over the stack SRAM
and the first brick bank. The SRAMs draw 49 of a lane's 63.8 mW, so the
figures lean on the estimate that sign-off adds to their Liberty power.

The model took 9 s to write. The analysis took 14 minutes on one thread
(274 s for VDD, 502 s for VSS on a shared machine), at a peak of 8.5 GB, and
the lumped run 7 minutes at 4.7 GB. The four bad inputs of
``make check-ir-drop-bad`` fail as they should in 16 s.

Not checked: the run used release-1.0's files rather than a fresh ``make
signoff``, and the probes read the M6 straps only, not the lanes' lower
layers.

On top-route-9
--------------

The same check on top-route-9, whose grid is top-ir-2's, with the top's
power from ``signoff run ... --only power --out build/signoff/top9_power``
(303.94 mW in all, 63.816 mW a lane) and the lane's from its last whole
run::

    drop: VDD the top's share at the lanes' pins 8.24 mV, 1.177% (limit 1.6%) PASS
    drop: VDD the drop at any cell 10.89 mV, 1.556% (limit 2.4%) PASS
    drop: VSS the top's share at the lanes' pins 7.73 mV, 1.104% (limit 1.6%) PASS
    drop: VSS the drop at any cell 12.90 mV, 1.842% (limit 2.4%) PASS

.. list-table::
   :header-rows: 1

   * - Rail
     - Top's share at the pins, release-1.0 (%)
     - top-route-9 (%)
     - Worst cell, release-1.0 (%)
     - top-route-9 (%)
   * - VDD
     - 2.53
     - 1.18
     - 3.12
     - 1.56
   * - VSS
     - 2.87
     - 1.10
     - 3.39
     - 1.84

The worst cell is still each lane's stack SRAM. The dense M8 over the
lanes' supply rows carries the spread current too, so the grid that was
designed for sign-off's lumped load also halves the drop of the flat model.
Each rail took 291 s and 482 s, at a peak of 9.2 GB.
