top-route-11: the top on the 50 um bump array, with the BIST pin fix in the RTL
===============================================================================

The top was laid out again from synthesis with three changes:

* ``rtl/top/rcu_config.sv`` carries the fix of functional ECO 1 (the pin
  edge that wins over the end of a run, and the stream held from the edge).
* The supply grid is fed from a bump array at a 50 um pitch whose sites VDD
  and VSS share in a checkerboard, 38 VDD and 37 VSS bumps in place of 150,
  and M9 is a mesh of alternating 4 um straps over the whole die
  (``runs/top_ir_4.rst``).
* The lanes are those of lane-route-3.

It took five builds of the clock-tree stage and after to close the
insertion delay, which had 1.2 ps of margin in release 1.2, and a sixth
for the slew of the test enables.

Build 1 put the latest register at 600.9 ps against the 595 ps limit
(``make check-clock-insertion``)::

    clock insertion: FAIL insertion 600.9 ps at u_lane0/u_descend.s6_pos[7]$_DFFE_PP_/CLK, over 595 ps

Lane 0's clock pin was reached 10 ps later than the others', because its
gate drove 14.2 fF at a 45.7 ps slew against 8.0 fF and 29.4 ps at the other
lanes. The gate stood at (110.8, 116.6) um, 31 um east of and 15 um below
the lane's pin, where the trunk script had put it 3 um below the pin. The
only cells that the clock-tree stage moved that far were those that timing
repair moved off the supply rails that sag most (one cell, then three, by
its log). Why the rail sags at that spot was not analysed.

Build 2 kept the lane gates out of repair. All four stood under their pins,
and the latest register came to 593.1 ps, but sign-off's electrical check
failed on the gates' test enables::

    fail slew/func/SS: 6 pins over; worst load_slew22761/A 0.3942 ns (at most 0.32), u_lane1_gate.u_icg/SE 0.3942 ns (at most 0.32)

Repair had left the kept gates' pins on a 193 um net from one buffer. Build
3 fixed the gates' places instead of keeping them from repair, and the
latest register came to 628.7 ps: ``clock_trunk_2_net`` now ran 120 um on
M4 instead of M6, and ``clock_trunk_middle`` took 136 ps instead of 110.
Build 4 went back to kept gates, each with a buffer of its own in front of
its test enable, and came to 601.7 ps, with the same net on M4 again.

The trunk's nets were signal nets, so the router kept them on M2 to M7 and
only their rule of double width and spacing applied on M6 and M7. In release
1.2's layout they happened to run on M6 and M7. Build 5 marks them as
clock nets, which the router keeps to M6 and M7, and every trunk net now
runs there (``clock_trunk_2_net``: 220 um of M6 and 12 um of M7).

.. list-table::
   :header-rows: 1

   * - Build
     - Latest register, skew at SS (ps)
     - Lanes' clock pins at SS (ps)
     - Setup, hold after the routed ECO (ps, flow's extraction)
   * - 1: gate moved by repair
     - 600.9, 96.6
     - 395.3 to 399.0
     - +15.2, +13.0
   * - 2: gates kept from repair
     - 593.1, 86.1
     - 392.6 to 399.8
     - +24.0, +13.0
   * - 3: gates' places fixed
     - 628.7, 120.8
     - 427.6 to 435.4
     - +16.7, +13.6
   * - 4: gates kept, with enable buffers
     - 601.7, 94.7
     - 401.5 to 408.2
     - +14.0, +13.6
   * - 5: as 4, trunk nets as clock nets
     - 581.4, 75.8
     - 383.7 to 387.2
     - +49.0, +12.6

Sign-off's electrical check on build 5 still failed on test enables, now
of five region copies of the queue's clock gate::

    fail slew/func/SS: 6 pins over; worst load_slew22872/A 0.3356 ns (at most 0.32), u_queue_gate.u_icg_region2/SE 0.3355 ns (at most 0.32)

The constraints hold ``test_mode`` at 0 outside scan, so its nets carry no
slew in the flow's timing and no repair buffers them. Build 6 lifts that
constant in the routed ECO for one ``repair_design`` with a tenth of each
slew limit in hand, then sets it again. The repair found one net over the
limit and mended it with one buffer and one resized cell, and sign-off's
``parasitics``, ``electrical``, ``slack`` and ``corners`` checks then
passed. The clock figures of build 6 equal build 5's.

Every build had 1,896 tracks of global-route overflow, against 1,775 in
release 1.2, and no router violation. The overflow stays a miss
(``signoff/pending``).

In builds 5 and 6 the lanes' registers are clocked at 546.5 to 581.0 ps at
SS, so each lane's own tree takes 162.4 to 193.8 ps, and the top's at 505.6
to 581.4 ps. Flat timing over both levels on build 5 gives +16.9 ps of setup
(func, SS) and +12.6 ps of hold (func, FF), and the SLVT share is 9.64%. The
lanes' pin arrivals were read in a flat timing session of the same setup as
``make check-clock-insertion``, by a query that is not part of the project.
