top-route-10: the top's cells, hold buffers and overflow at their causes
========================================================================

Each change below answers a line of the count in run top-cells-2, and each
was judged at global route and through the routed ECO, with ``make
cell-classes``, the hold and layout counts and the flow's timing, before the
next one went in. The runs were made one after another in the development
build from the same synthesized netlist (the RTL change is marked), with
eight threads. Figures in brackets are from the first global route, before
repair.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - placed cells (total less taps)
     - hold buffers
     - repair buffers
     - overflow (tracks)
     - ECO setup / hold (ps)
   * - top-route-9 (release 1.1)
     - none
     - 81,243
     - 14,278
     - 26,794
     - 2,319
     - +15.2 / +15.5
   * - A
     - router's cures against switching neighbours off, no rows in the lane
       channels
     - 60,347
     - 7,417
     - 13,329
     - 1,858
     - +16.3 / +16.1
   * - B
     - A, scan chains grouped by clock gate, each SRAM on a gate copy at its
       clock pin
     - 58,683
     - 7,041
     - 11,668
     - 2,384
     - +46.1 / +16.2
   * - C
     - B, hold repaired only in the routed ECO
     - 55,511
     - 3,862
     - 11,677
     - 1,833
     - +58.4 / +13.4
   * - F
     - C, the RTL gates for dispatch data and L2 tags, lane-driving
       registers in regions of their own brought to 560 ps
     - 54,254
     - 2,970
     - 11,781
     - 1,623
     - +35.4 / +16.6
   * - G
     - F, but the lane-driving gates on a tap three buffers deep
     - 56,162
     - 5,395
     - 11,678
     - 2,242
     - +33.7 / +5.0
   * - H
     - F, with the RTL as committed
     - 55,258
     - 3,473
     - 12,778
     - 2,041
     - +46.7 / +14.5
   * - I
     - H, the ungated registers' tap seven buffers deep, the reset
       synchronizer's output stage left on its leaf
     - 54,437
     - 3,690
     - 11,871
     - 1,775
     - +24.8 / +14.5

Run I is the layout that goes on. Detailed routing was clean in every run
that was routed. Its whole sign-off with ``--record`` passed 28 checks
(setup +36.5 ps, hold +14.6 ps, port skew, DRC, LVS, drop, equivalence,
mutants 27 of 30) and failed only ``levels``, whose lane run predates the
top's RTL change::

    FAIL  levels       0 of 1 items passed, 0 s
            fail rcu_lane: build/signoff/rcu_lane/report.json says PASS, but changed since: rtl/top/rcu_dispatch.sv, rtl/top/rcu_l2.sv, rtl/top/trombone_rcu.sv

Without rows in the lane channels the top's rows end under the lanes, so
sign-off's core area is now the rows' 764.2 x 129.6 um (99,041 um2, against
193,543 um2), and its utilisation counts the lanes over that, 106%. The die
is unchanged.

Causes and fixes
----------------

Repair buffers. The repair after global route buffered 16,982 nets, most
of them into or over the lanes for sharper edges, which are the router's
cures against switching neighbours. Sign-off's timing does not model switching
neighbours and no limit of the specification asks for the cures, so they are
off for the top (``tools/layout_settings.tcl``). The repair after global
route then adds 259 to 385 buffers instead of 20,173, and setup is met
there. About 9,700 of the buffers left come from timing-driven global
placement, on the long nets of the street.

Taps. Row pieces narrower than 10 um are dropped before the taps are placed
(``flow/trombone_rcu/tapcell.tcl``), which removes the 1,362 row pieces of
the lane channels with their 2,724 taps and 24 more beside the SRAMs. The
top now has 9,117 tap cells. Taps are not counted in ``placed_cells``.

Scan. Chains took the flops by place, so neighbours hung on different gates'
trees, up to 110 ps apart at FF. Each chain now takes the flops behind each
clock gate together and puts a lockup latch, clocked by the group it leaves,
wherever it passes to the next group: 28 latches on ``clk_core`` and the
clk_noc ones as before. The SI class fell from 3,923 buffers to between 557 and 834 in runs B to I.

SRAMs. Each SRAM has a copy of its clock gate at its clock pin with no tree
behind it. A first try that moved the SRAM's clock pin onto the gate copy's
own net loaded the ICGx1 with the SRAM's 25 fF pin and slowed its whole
region by 65 ps (12,250 hold buffers after the tree). Moving it onto the
region's first buffer left the SRAM 67 ps of wire away from that buffer.
With a gate copy of its own the SRAM input class fell from 1,692 buffers to
2 to 321, and the routed ECO leaves these copies out of its balancing.

Hold repair. After the tree and after global route, the estimates priced the
trunk's wide M6 and M7 wires at up to three times their extracted delay
(131 ps against 47 ps on one segment), so the lanes' clock pins looked late,
and repair padded the lane inputs for hold that the routed layout does not
need. Hold is now repaired only in the routed ECO, on extracted wires at
both corners, where run C found 927 endpoints below the 10 ps margin and
added 4,449 buffers, of which the port trim took back some.

Lane inputs. A lane's input hold time is its own tree from its pin to its
port registers, about 80 ps at FF. The trunk's wires to the lanes' pins keep
their delay at FF while the gate tap and region trees of the top speed up,
so the registers that drive the lanes launched at about the time the lanes'
pins are clocked. These registers now form regions of their own, which the
routed ECO brings to 560 ps at SS (505 ps for the rest), about 35 ps later at
FF. Putting their gates on a tap three buffers deep instead (run G) left the
regions to the tree builder's estimates and doubled the hold buffers, so the
ECO's balance stays.

The ungated tap. With the dispatch data behind gates of its own, the
ungated registers' tap drove 1,700 registers instead of 2,600 and its tree
ended about 40 ps sooner. At five buffers the reset synchronizer's output
stage, which the ECO moved one level up its tree for port skew in
release 1.0, came out at 438.5 ps against the lanes' 586 ps, a skew of
147.4 ps. At seven buffers and with the stage left on its leaf, the skew is
88.3 ps and sign-off's port skew is 32.5 ps against 47.1 ps (``--only
clocks,slack,electrical`` on the layout of run I: PASS, setup +36.5 ps, hold
+14.6 ps).

Clock insertion. The lanes' clock pins are reached later than in release 1.1
(lane 1's pin at 403.4 ps against 378.7 ps at SS, extracted), because the
trunk's nets carry more capacitance in the emptier but longer-wired street
(``clock_trunk_2_net`` 48.0 fF against 41.4 fF). The latest register is at
593.8 ps against the 595 ps limit. Wider spacing for the trunk's rule made
it 601.8 ps and was dropped.

The RTL change
--------------

The dispatcher's ray data for each lane and the L2 tags got clock gates of
their own (commit 96d2a91), for the power that run top-cells-2 found in
them. No port, pipeline stage or unit moved, and every behaviour of the
interface specification stays. Sign-off's ``lock``, ``design``, ``bench``,
``coverage`` and ``mutants`` pass on it with the locked testbench. The
mutant draw is the same 30 changes as in release 1.1, with the line numbers
of ``rcu_l2.sv``, ``rcu_dispatch.sv`` and ``trombone_rcu.sv`` moved, and the
same verdicts: 27 of 30 caught, 20 of 20 in control logic, survivors 2, 23
and 31. A first version wrote the per-lane data and the tags as indexed
arrays, which sign-off's mutant prover read as a memory it cannot model, so
two survivors that it had proved equivalent in release 1.1 counted as
survived (26 of 30). The registers are now written one by one.

Causes considered and left
--------------------------

* Each lane's slice of the crossbar, dispatch and hit merge under its lane
  was not tried. The banks' read data would then run to all four slices, 512
  nets past every point of the street, as many as the 1,024 responses that
  leave the middle now put on either side of it.
* A register stage at each lane's edge was not tried. It is a new pipeline
  stage, and the placed cells met their target without it.
* The ingress's two 256-bit entries (512 registers, about 1.0 mW at every
  load) were not gated. They are the ray port's registers, and a gate would
  put them on another tree than the port's other registers, against
  sign-off's port skew of 47 ps. The power targets were met without them.
* The balance buffers stay. They cost 0.39 mW in release 1.1 and number 99
  in run I, and without them the gate regions are up to 60 ps apart.

Overflow
--------

All of the overflow is horizontal, and 81% of it sits in the middle of the
port street (``make layout-census`` on run I). About 3,500 nets cross the street's
middle: the queue's and the configuration's data on their way to the lanes,
the crossbar, the L2, the lanes' hit data and the crossbar's responses. The
top cannot route over the lanes on a horizontal layer, so the street is the
only east-west way north of the SRAMs, and a 30 um street has about 1,900
horizontal tracks on M2, M4 and M6, of which global route counts half.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Cause tested
     - Overflow
     - Verdict
   * - cures off and hold only in the ECO (runs A to I)
     - buffers crowd the street
     - 1,623 to 2,384, by run
     - no more than the noise between placements
   * - crossbar channel 52 um instead of 40 um
     - the crossbar spills into the street
     - 1,808
     - no gain
   * - ray queue moved to the foot of the SRAM row
     - the queue's side of the street is short of room
     - 4,579
     - worse
   * - nets spanning over 80, 120 or 200 um kept to M5 to M7
     - long nets on thin layers
     - 579, 1,439, 423
     - detailed routing left 310,632 and 141,113 violations, dropped
   * - the same on M4 to M7
     - long nets on thin layers
     - 3,043
     - worse
   * - placement held to 10% in the street's middle
     - cells in the street take its tracks
     - none
     - the detailed placer takes the partial blockage as hard over the
       fixed taps and stops

None of these removes the overflow, and it stays pending with run I's
1,775 tracks. Detailed routing is clean in every routed run.

What was not checked
--------------------

Runs D and E (long nets) were routed only as far as detailed routing's first
pass. The placement blockage was tried only at placement. The hold counts
above are ``make cell-classes`` figures. Sign-off ran on run I only as
``--only clocks,slack,electrical``.
