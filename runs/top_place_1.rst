top-place-1: first placement of the top
=======================================

The top was synthesized (36,460 cells of its own, against the estimate of
16,000) and placed with the four lanes as hardened blocks in a row along the
north edge, using the lane's views written from lane-place-1.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup WNS / TNS
     - -46.5 ps / -91.6 ps (two endpoints)
   * - hold WNS
     - +20.8 ps
   * - cells after repair
     - 58,627
   * - SLVT / LVT / RVT
     - 5.0% / 27.4% / 67.6%

Both failing endpoints are ``u_l2.compare_hit_q[0]`` and ``[1]``, the L2 tag
compare. A lookup reads 26 tag bits of the addressed set from flops, muxes
them by the set index and compares them within one cycle, so the 64-way mux
and the compare sit in series. The miss is within the 47 ps (5% of the period)
allowed for placement. The fix, if routing loses more, is to register the
muxed tag before the compare.

The slowest interface path, from ``rst_core_n`` through the reset gating to
``m_hit_tvalid``, met its bound by 7.7 ps. It crosses the whole die.

The top's cell count comes from flops that the architecture requires: L2 tags
and valid bits, the fill and beat registers, the merge FIFOs, the crossbar's
response registers and the refill FIFOs.
