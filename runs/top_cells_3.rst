top-cells-3: overflow and repair buffers of release 1.5's top
=============================================================

Release 1.5 is a new layout of both levels, and the README, the pending row
and the power report still gave the top's global-route overflow and repair
buffers, and the power and drop, of earlier layouts. This record counts the
routed top of run release-1.5 again. ``make layout-census`` ran in the
release run's clone (commit 9f52753) on its own databases, once on the final
database and once with ``CENSUS_STAGE=3_3_place_gp``. Nothing was built or
routed again.

Overflow
--------

The router's final congestion report of the release run gives 1,539 tracks
of overflow on 1,155 gcells, and the total in the router's log of global
route is the same.

.. list-table::
   :header-rows: 1

   * - Region
     - gcells
     - tracks
     - share
   * - middle of the port street
     - 824
     - 1,173
     - 76.2%
   * - ends of the street
     - 242
     - 273
     - 17.7%
   * - around the ray queue
     - 60
     - 62
     - 4.0%
   * - around the L2 banks
     - 26
     - 28
     - 1.8%
   * - elsewhere
     - 3
     - 3
     - 0.3%

All but one track are horizontal. 3,507 nets cross the middle of the street,
the largest groups being the ingress, queue and configuration (877), the L2
(569), the lanes' hit records (466) and L2 responses (410). By layer, the
router's summary gives 994 tracks on M4, 288 on M6, 256 on M2 and one on
M3. The overflow lies where it lay in release 1.2 (top-route-10: 1,775
tracks, 81% in the middle of the street), and has the same cause.

Runs top-route-11 and release-1.5 were recorded with 1,896 tracks. No log
of the release run holds that figure, and the logs of top-route-11's builds
were overwritten by later builds, so its source is not known. The layout
that release-1.5 handed over has 1,539, and the pending row, the README and
the release-1.5 row of the run table now give that figure.

Repair buffers
--------------

The final top has 12,601 repair buffers on 4,040 original nets. 11,142 of
them, on 3,987 nets, already stand in the database after timing-driven global
placement. In release 1.2 that was about 9,700 of 11,871.

.. list-table::
   :header-rows: 1

   * - Net class
     - Buffers after global placement
     - Mean span (um)
     - Buffers in the final top
   * - lanes' ``ray_``, ``hit_``, ``l2_req_``, ``l2_rsp_``, ``cfg_`` and
       other lane nets
     - 4,221
     - 115 to 324
     - 4,712
   * - dispatch
     - 1,013
     - 291
     - 925
   * - ingress, queue and configuration
     - 1,382
     - 163
     - 2,196
   * - L2, crossbar, refill, hit merge
     - 3,064
     - 23 to 71
     - 3,315
   * - ports and others
     - 1,462
     -
     - 1,453

Power and drop
--------------

The power report was written again from the release run's output:
``checks/power/power_report.py`` and ``checks/power/drop_report.py`` were run
on its ``power.txt`` files, its flat drop model and its two sign-off
reports, which is what ``make check-power`` and ``make check-ir-drop`` print
at the end of that run. Their figures equal those of ``runs/release_1_5.rst``.

Not run: the hold census and the power census on this layout. The hold
buffer count in the README (2,654) is from ``make hold-census`` on the
development build, whose final DEF equals the release run's.
