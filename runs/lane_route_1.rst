lane-route-1: first routed lane and its sign-off run
=====================================================

The lane went through the clock tree, routing and the GDS for the first time
(``make views-rcu_lane``, eight threads), and ``signoff run
signoff/rcu_lane.toml`` ran whole on it.

Clock tree
----------

The stock tree from the placed lane had six levels of LVT buffers and reached
the registers in 277 to 294 ps at SS, against the lane's 235 ps share. Each
level cost 50 to 60 ps, and a BUFx2 sat in the middle of the worst branch.
Trials on the placed database, read with derates and propagated clocks:

.. list-table::
   :header-rows: 1

   * - Tree
     - Insertion at SS (ps)
     - Buffers
   * - stock (LVT, stock clusters)
     - 243 to 313
     - 467
   * - SLVT buffers, stock clusters
     - 280 to 298 (tree builder's own figure)
     - 432
   * - LVT, clusters of 30 sinks within 50 um
     - 246 to 313
     - 401
   * - SLVT, clusters of 30 sinks within 50 um
     - 162 to 211
     - 359

Only both together helped: larger clusters cut a level, and SLVT buffers cut
each level to 25 to 40 ps. The flow now builds the lane tree that way
(``CTS_ARGS`` in ``flow/rcu_lane/config.mk``).

Port paths
----------

The first route met every internal path but missed setup on 340 port paths,
by up to 22 ps at SS. Every one started at a port whose valid was the load
enable of a wide data register::

      8    -22.5 ray_data[*] -> ray_data_q[*]
     79    -22.0 ray_valid -> ray_data_q[*]
    248    -18.2 l2_rsp_valid -> l2_rsp_data_q[*]
      3    -16.3 l2_rsp_valid -> l2_rsp_index_q[*]

The port budget leaves 171 ps inside the lane, and an enable that fans out to
256 flops does not fit in it beside the input buffer and the hold buffers. The
registered valids are the only qualifiers that the lane reads, so the data
registers now load every cycle (``rtl/lane/rcu_lane.sv``). The lane fell from
43,811 to 41,810 cells at synthesis.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the RTL change
     - After
   * - WNS at SS, flow's final report (ps)
     - -22.5
     - -2.5
   * - TNS at SS, flow's final report (ps)
     - -2,614
     - -12.6
   * - Router violations
     - 0
     - 0

Sign-off then passed lock, design, bench (15 runs), coverage, size, equiv,
rtl, structure, crossings, placement, macros, grid, routing, parasitics,
corners, electrical, lvs and drc. Its slack check missed by about a ps::

    fail setup/func/SS: -0.000977 ns (at least 0), ray_data[97] to ray_data_q[97]$_DFF_P_/D; 3 of 17846 endpoints miss
    fail hold/func/FF: -0.001828 ns (at least 0), cfg_min_weight[6] to cfg_min_weight_q[6]$_DFF_P_/D; 3 of 17846 endpoints miss

The setup misses are input ports whose capture flops are clocked 46 ps ahead
of the mean arrival that the budget counts from, with hold buffers on the
same paths. They are left to a timing ECO on the routed database, which the
flow now runs as its own stage (``flow/eco.tcl``).

Power and IR could not run: the testbench failed on the final netlist with
``scan_out is 11111111 in function mode``. The testbench held ``scan_out`` at
the RTL's placeholder value of 0, which the stitched chains do not keep. The
specification now says that ``scan_out`` has a meaning in scan shift only, and
the testbench no longer checks it outside shift.
