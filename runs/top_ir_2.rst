top-ir-2: a top grid for the current that sign-off loads
========================================================

Sign-off read 4.84% on VDD and 5.14% on VSS at the top in release-1.0,
against the top's share of 1.6%. Its map (``ir/VDD.current.csv``) shows how
it loads a lane: the lane's supply pins are joined at one node, so each
lane's whole current, about 91 mA a rail at its run's 63.8 mW, enters at the
middle of each of its 23 M6 straps per rail, on the lane's centre line. The
three attempts of top-ir-1 worked on the lanes' M6 leg. This run designed
the top's grid over the lane row for that load.

Legs by hand
------------

Figures are ohms, at sign-off's sheet resistances (0.38 ohm a square on M6,
0.401 on M7 to M9, 8.2 ohm a V6 cut).

* M6 from a strap's middle to the M7 crossing 0.544 um away: 0.72 ohm, and
  a crossing of six V6 cuts 1.37 ohm. The 23 straps in parallel give about
  0.09 ohm, 8 mV at 91 mA.
* M7 at the centre column, 0.544 um wide (0.74 ohm a um), carries each
  strap's 2 to 6 mA up to 12 um to the next M8 strap of its rail, since M8
  ran every 25 um a rail. A 25 um segment fed along its length drops about
  1/8 of I R, 25 to 40 mV on its own, so most of the current crossed to the
  next M7 strap 10.75 um away along the lane's M6.
* M8 from the centre column to the nearest bumped M9 strap of each rail,
  between 0.2 and 25 um away: the map reads about 0.45 mV more for each um.

The M7 leg is removed by M8 rows right over the lane's M6 rows, the V6 leg
by more M7 straps beside the centre line, and the M8 leg by bump columns
nearer the centre lines. Since each rail has one column every 50 um and the
lanes stand 193.536 um apart, the centre lines fall between 23.4 and 42.8 um
past a multiple of 50, so with 16 um or more between the two rails' columns
one lane of each rail stays at least 17.7 um from its column.

Trials
------

Each trial rebuilt the grid on the routed top-route-7 database and ran
sign-off's own drop script (from the release-1.0 folder) on it, with the
same instance powers and the matching feed points. The first row repeats
release-1.0 exactly.

.. list-table::
   :header-rows: 1

   * - Trial
     - Grid
     - VDD (%)
     - VSS (%)
   * - a
     - top-route-7's grid
     - 4.84
     - 5.14
   * - b
     - M8 of 1.7 um every 5.4 um a rail, 0.3 um from each lane M6 row
     - 1.99
     - 2.44
   * - c
     - b, and a band of four M7 pairs 0.072 um apart on each centre line
     - 1.77
     - 2.24
   * - d
     - c, and three 4 um M9 straps under each 16 um pad, all fed
     - 1.26
     - 1.77
   * - e
     - d with a band of six pairs, VDD columns at 25.08 um and VSS at 42.08 um
     - 1.54
     - 1.59
   * - f
     - e with the top's regular M7 pairs kept over the lanes, columns at 24.58 and 41.58 um
     - 1.41
     - 1.41

In c to e the router's grid generator dropped the top's M7 pairs over the
lanes, since a macro grid with straps of its own replaces them. Those grids
would feed a real lane, whose current is spread over its cells, only at its
centre, so they were not built. Trial f keeps the pairs across the whole
lane and adds the band; it is the layout's grid (``flow/trombone_rcu/pdn.tcl``,
``flow/trombone_rcu/bump_table.txt``). The first VSS and VDD columns now
stand 16.5 um and 33.5 um from the west edge, and no pad reaches past the
die.

Cost
----

M8 and M9 carry no signal, so the denser straps take no routing track. The
band adds six pairs, 7.3 um or 114 M7 tracks over each lane, where the top
routes nearly nothing (M7 usage is 4.5% at global route). Global-route
overflow was 2,455 tracks on top-route-7 and 2,319 on top-route-9, and
detailed routing stayed clean (``runs/top_route_8.rst``).

Result
------

``signoff run signoff/trombone_rcu.toml --only ir --out build/signoff/top8_ir``
on the routed top-route-8::

    FAIL  ir           2 of 4 items passed, 1087 s
          fail pending/drop/VDD: nothing fails under the pending row trombone_rcu:ir:drop/VDD: remove the row
          fail pending/drop/VSS: nothing fails under the pending row trombone_rcu:ir:drop/VSS: remove the row
    Worstcase IR drop: 9.89e-03 V    Percentage drop  : 1.41 %    (VDD)
    Worstcase IR drop: 9.88e-03 V    Percentage drop  : 1.41 %    (VSS)

Both rails meet the top's 1.6%, and the two drop rows left
``signoff/pending``. The worst lane of each rail is the one farthest from
its column (VDD u_lane0 9.9 mV, VSS u_lane3 9.9 mV; the others 4.2 to
7.3 mV). The same script on top-route-9, whose grid is the same, read 1.41%
on each rail.
