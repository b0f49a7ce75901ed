top-ir-4: the drop on a 50 um bump array that VDD and VSS share
================================================================

Release 1.4's bump table put each rail on a 50 um grid of its own, 150
supply bumps on a die where a 50 um array has about 78 sites for both rails
together, with VDD and VSS pads 1 um apart. Every drop figure rested on that
map. The new map (``flow/trombone_rcu/bump_table.txt``) has one site in each
50 um square, which VDD and VSS share in a checkerboard: 15 columns by 5
rows, 38 VDD and 37 VSS bumps.

Design
------

With a checkerboard every column carries both rails, so the 15 columns can
be centred on the die and still put each lane's centre line within 9.4 um
of a column of each rail, where sign-off feeds each lane's whole current
(run top-ir-2). Along a column each rail now has a bump every 100 um
instead of 50, so the current has to travel north and south on M9. M9
therefore became a mesh over the whole die, 4 um straps 1 um apart, VDD and
VSS in turn, in place of three straps under each bump column. Each 16 um
pad feeds the two straps of its rail under it, at three points along each.

Trials
------

Every trial used the routed layout of top-route-11's second build, whose
cells and wires do not depend on the rows of the array, and sign-off's power of each
instance (297.79 mW in all, each lane at lane-route-3's 63.575 mW). Sign-off
ran ``--only power,ir`` on a copy of the top's configuration outside the
project that gives the lane's power as ``power.macro_mw``, because the
lane's own report was being written again at the time. The project's flat
check (``make check-ir-drop``) ran with ``IR_TOP_POWER`` pointing at that
run's ``instances.tsv``. Figures are per rail at full load, against 1.6% for
the top's share and 2.4% for any cell.

.. list-table::
   :header-rows: 1

   * - Map
     - Sign-off, VDD and VSS
     - Flat: top's share at the lanes' pins, VDD and VSS
     - Flat: any cell, VDD and VSS
   * - release 1.4's two grids (release-1.2)
     - 1.41%, 1.41%
     - 1.18%, 1.10%
     - 1.56%, 1.84%
   * - array centred on the die, rows from 27.71 um
     - 1.57%, 1.14%
     - 1.248%, 1.842% (fails)
     - 1.641%, 2.362%
   * - rows from 39.42 um (north row 16 um inside the die)
     - 1.57%, not run
     - 1.157%, 1.610% (fails)
     - 1.550%, 2.201%
   * - rows from 47.42 um (8 um inside)
     - refused
     - refused
     - refused
   * - rows from 45.42 um (10 um inside)
     - 1.56%, refused
     - 1.118%, 1.518%
     - 1.579%, 2.166%
   * - rows from 43.42 um (12 um inside), the committed map
     - 1.54%, 1.09%
     - 1.139%, 1.567%
     - 1.586%, 2.186%

On the centred array the flat check failed on VSS at lane 3's east end::

    drop: VSS the top's share at the lanes' pins 12.89 mV, 1.842% (limit 1.6%) FAIL

The probes along the lanes' M6 straps showed the drop rising from about
6 mV to 12 mV between y = 200 and 215 um in every lane, over the lanes'
SRAM rows at their north end, and worst at the north-east corner of lane 3.
With 15 columns the four corner sites of the array are all VDD, so VSS's
nearest bumps to that corner were 66 and 81 um away. The lanes draw 85% of
the power, so the rows were moved north. At 8 um both checks refused the map,
because the north pads' feed points lay at the die's edge, past the M9
straps::

    model: FAIL, feed point (80.684, 255.420) of VSS misses every M9 strap of VSS
    error drop/VSS: power.sources: ['M9', 80.684, 255.42] lies on no wire of VSS

At 10 um sign-off still refused a VSS point at 253.42 um, since the VSS
straps end at the last M8 VSS strap, at 251.845 um. The committed map keeps
each site's centre 12 um inside the die.

The figures of the committed map are those of run release-1.5, on the
final layout of top-route-11 (its sixth build) with that layout's own power
(297.92 mW). The worst cells of the flat check are the stack SRAMs at the
lanes' north edge, at 2.186% on VSS in lane 0.

The checkerboard's parity was not changed: with an odd number of columns one
rail always holds the four corners, and the other rail's worst point moves
to the corner instead.
