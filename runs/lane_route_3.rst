lane-route-3: the lane with the round-up mended
===============================================

The descent now rounds ``t`` up to the step at full width and saturates
after the mask (``rtl/lane/lane_descend.sv``). Before, it saturated the sum
``t + step - 1`` and then masked it, so a ray whose round-up passed
``2^20 - 1`` came back below ``t``, into the empty cell that it had just
left, and walked it for ever: no record, and every later packet waited
behind the ray. The reference model made the same saturation and now
masks first. The ``review_a`` run gained 36 rays that enter a lone brick
near the end of ``t`` at step shifts 2 to 15, each bounded to 2,000 cycles
from acceptance to record. With the old descent seven of them give no
record (``make check-round-up-bad``)::

    ERROR: round-up shift 14, 5 below the brick, entry t 0xfc281 (t_start 0xfc000): no record for ray 155 within 2000 cycles of its acceptance

The other 29 give the same miss on both descents, since the old descent
hangs only where the low ``t`` falls back into the empty cell. They stay in
as checks of the boundary (the sum exactly ``2^20``, ``2^20 - 1`` and just
below it). Every expected record is a miss, and every ray runs along +x at
1/512 of a unit vector, so no crossing after a round-up is tested.

The lane was laid out again from synthesis with the flow of lane-route-2,
unchanged, on eight threads. The synthesis of the new line took the lane
from 41,064 to 40,994 cells (sign-off's ``synth_cells``).

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - release-1.2 (lane-route-2)
     - lane-route-3
   * - setup, hold (ps)
     - +12.75, +12.27
     - +5.81, +14.20
   * - placed cells
     - 49,306
     - 49,157
   * - signal wire (um)
     - 335,570
     - 327,362
   * - drop (each rail)
     - 0.69%
     - 0.69%
   * - power at full load (mW)
     - 63.82
     - 63.57
   * - mutants, control mutants
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20

A whole sign-off of the development build (``signoff run
signoff/rcu_lane.toml``) passed every check but ``record``, whose wire
length was 2.4% below the recorded figure, and was then run again with
``--record``. The mutant survivors are the same four (10, 27, 91 and 111). The setup
slack is 7 ps smaller than release 1.2's and still met.
