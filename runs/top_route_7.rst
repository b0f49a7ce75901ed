top-route-7: surplus hold delay on the ray inputs and the reset synchronizer
============================================================================

top-route-6 left two misses that follow from the top's clock and hold
repair. The flat timing of both levels failed setup by 15.9 ps at the slow
corner on the ray input ports (``s_ray_tdata`` into ``u_ingress.data_q`` and
``bist_start`` into ``u_config.pin_q``, TNS -485 ps), and sign-off's port
skew failed at TT and FF on the second stage of the ``rst_core_n``
synchronizer. Every change of this run is in the top's timing ECO on the
routed database, and the layout before it is unchanged.

Flat timing
-----------

The input budget counts from the mean clock arrival over all registers. In
the flat view those are mostly the lanes' registers, which are clocked later
than the top's. A script of our own read, at SS in the flat view of
top-route-6:

.. list-table::
   :header-rows: 1

   * - Registers
     - Count
     - Mean arrival, midway between early and late (ps)
   * - lanes
     - 34,604
     - 511.5
   * - top
     - 9,317
     - 484.6
   * - all
     - 43,921
     - 505.8
   * - ray input (``u_ingress``)
     - 520
     - 495.6

So the ray input registers lose about 10 ps against the flat mean, and the
full 5% derate on both clock paths, which share only the trunk, costs about
50 ps more. The worst path also carried six hold buffers in a row behind the
port, 150 ps at SS, while it kept 80 ps of hold slack at FF and 177 ps at SS,
each corner timed in a session of its own::

   s_ray_tdata[199] (in)                  934.7
   hold50855/Y (BUFx2_ASAP7_75t_SL)      1079.9
   ...
   hold61590/Y (BUFx2_ASAP7_75t_R)       1227.4
   ...
   u_ingress.data_q[0][199]/D            1388.4   slack -15.9

After the ECO's own hold repair, ``flow/trombone_rcu/port_hold_trim.tcl`` now
removes hold buffers one at a time on each input port's chain up to its
first fork, and in a row in front of each ray input register's data pin,
while the hold slack there, less the buffer's fast delay, stays at 25 ps or
more. Four other layouts came first:

.. list-table::
   :header-rows: 1

   * - Layout
     - Flat setup WNS at SS (ps)
     - TNS (ps)
     - Sign-off
   * - top-route-6
     - -15.9
     - -485
     - port skew fails at TT and FF
   * - port chains trimmed before the ECO's hold repair
     - -14.5
     - -373
     - clocks not run
   * - and the ray input registers' leaf buffers delayed to 550 ps
     - -15.9
     - -104
     -
   * - and the data pins' hold buffers trimmed, before the hold repair
     - -13.0
     - -161
     -
   * - trimmed after the hold repair, registers delayed
     - +6.7
     - 0.0
     - port skew fails on 31 ray input registers (49.4 ps against 47.1 at
       SS), clock slew 64.9 ps at TT on the synchronizer
   * - top-route-7, trimmed after the hold repair
     - +7.2
     - 0.0
     - see below

The first trim ran before the ECO's hold repair, which put most of the
buffers back in front of the same data pins, so the trim now runs after it.
Delaying the ray input registers to the lanes' sinks then made them late
against the top's own port registers, and is not kept: the trim alone gives
the flat timing its margin.

On top-route-7 ``make check-flat-timing`` passes all six sessions (setup
+7.2 ps at SS in func and bist, hold +14.5 ps at FF), and ``make
check-clock-insertion`` reads 577.1 ps of ``clk_core`` insertion and 76.0 ps of skew at SS, as on
top-route-6. The ECO's hold repair added 846 hold
buffers, and the trim removed 422 on 169 input ports and 870 in front of 396
registers.

Port skew
---------

The synchronizer's second stage (``u_core_reset.u_sync.stage2_q``) hung on a
BUFx24 leaf of the ungated registers' tap with 14 loads, which the tap's
tree delays to the lanes' sinks. Three ways of clocking it earlier were
tried:

.. list-table::
   :header-rows: 1

   * - Change
     - Result
   * - clock pin on the net in front of its leaf buffer
     - the ray input registers were the worst port registers then, but the
       synchronizer's clock pin saw 64.9 ps of slew at TT against 60
   * - a BUFx4 of its own on that net, beside the leaf buffer or beside the
       net's driver
     - no gain: 542.8 ps at SS against 541.2 before, since the BUFx4 is slow
       behind that net's slew
   * - top-route-7: the register itself moved beside the net's driver, 50 um
       north-east, on that net
     - about 49 ps earlier at SS, 42 ps at TT and 37 ps at FF by the flow's
       timing, with 37.6 ps of clock slew at TT

An ``--only`` run of sign-off on top-route-7 (clocks, slack, corners,
electrical and routing) passed every item but the four pending rows of the
port skew, under which nothing failed any more, so they are removed::

    PASS  electrical   19 of 19 items passed, 481 s
    PASS  slack        54 of 54 items passed, 489 s
    PASS  corners      14 of 14 items passed, 489 s
    PASS  routing      6 of 6 items passed, 960 s
    FAIL  clocks       24 of 28 items passed, 1056 s

.. list-table::
   :header-rows: 1

   * - Item
     - top-signoff-2
     - top-route-7
   * - port skew, func at SS
     - 44.8 ps, the synchronizer
     - 31.5 ps, ``u_ingress.data_q[1][209]``
   * - port skew, func at TT
     - 50.3 ps, the synchronizer (fail)
     - 37.5 ps, ``u_ingress.data_q[1][209]``
   * - port skew, func at FF
     - 55.8 ps, the synchronizer (fail)
     - 43.4 ps, ``u_ingress.data_q[1][209]``
   * - setup, worst of all modes and corners
     - +0.016 ps
     - +6.75 ps
   * - hold, worst of all modes and corners
     - +14.4 ps
     - +3.16 ps, ``s_ray_tdata[200]`` at FF

The hold margin is thin on the trimmed input paths at FF. The flow's ECO
times them against the reference register that the constraints chose after
the clock tree, while sign-off chooses its own on the final tree, and on
this path that moved the launch about 22 ps earlier. Flat timing, against
the mean of both levels, keeps 14.5 ps there.

Cells
-----

``make cell-classes`` counts 96,273 cells in the routed top, fill aside
(97,565 on top-route-6). Hold buffers fell from 17,862 to 16,570, and the
clock tree has 1,037 cells.
