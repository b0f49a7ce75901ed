lane-route-2: the lane with every slot index in range
=====================================================

The RTL change that keeps every slot index within its array (the RTL freeze
section of the README) took the lane from 41,810 to 41,074 cells at
synthesis, with the same 8,641 registers. The lane was laid out again from
synthesis with the flow of lane-route-1. The equivalence proof of the placed
netlist now runs with the reference's x free and passes
(``make equivalence-rcu_lane``).

.. list-table::
   :header-rows: 1

   * - Figure
     - lane-route-1 (lane-signoff-3)
     - lane-route-2
   * - cells at synthesis
     - 41,810
     - 41,074
   * - setup and hold after the routed ECO (ps)
     - +6.6, +14.1 (sign-off)
     - +9.7, +14.1 (flow's extraction)
   * - global route overflow, router violations
     - 0, 0
     - 2, 0

A whole sign-off run on it (``signoff run signoff/rcu_lane.toml --out
build/signoff/lane_pre``) failed one item::

    FAIL  electrical   18 of 19 items passed, 390 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: l2_rsp_data[128]

Placement repair had taken out the buffer behind that input, which fed one
register's pin. The routed ECO (``flow/eco.tcl``) now gives a buffer to every
switching input port that meets a cell other than a buffer, and found four
such ports. Its setup and hold did not move. Every other check of that run
passed, mutants included (26 of 30 with the new draw).
