top-place-1: first placement of the top
=======================================

The top was synthesized (36,387 cells of its own, 9,529 registers, against the
estimate of 16,000) and placed by ``make top`` with the four lanes as hardened
blocks in a row along the north edge. The lanes' views were written, one corner
a session, from the lane after its clock tree (lane-place-1).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup WNS / TNS
     - +5.0 ps / 0.0 ps
   * - hold WNS
     - +20.6 ps
   * - utilization (cells, lanes and SRAMs over the core)
     - 54.0%
   * - cells after repair
     - 59,044
   * - SLVT / LVT / RVT
     - 5.9% / 26.6% / 67.5%
   * - scan flops
     - 9,508 in eight top segments

An earlier placement from a previous RTL version missed by 46.5 ps at the L2
tag compare (``u_l2.compare_hit_q``), where the 64-way tag mux and the compare
sat in one cycle after the crossbar's lookup register. The RTL that was placed
here splits compare and decision into stages, and every ``clk_core`` path has
at least 30 ps.

The slowest remaining path is ``rst_core_n`` to ``m_hit_tvalid``, where the raw
reset forces the output valid low through an AND gate beside the east edge. It
crosses the whole die against a bound of 941 ps less the 420 ps output budget,
and met by a few picoseconds in this placement.

The top's cell count comes from flops that the architecture requires: L2 tags
and valid bits, the fill and beat registers, the merge FIFOs, the crossbar's
response registers and the refill FIFOs.
