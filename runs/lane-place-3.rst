Lane placement, third run
=========================

The third lane run took the rebuilt Kalman ring (products in carry-save form
across every stage boundary, seed merged at write-back) through placement,
mapped to RVT and LVT only. The floorplan script now sizes the lane by the
specification's definition of utilization, (standard cells + macros) over the
core. Command: ``make lane-place FLOW_CORES=6`` in a build folder of its own;
timing by ``scripts/placed_timing.tcl`` in ``func`` and ``mbist`` at the slow
corner with placement parasitics, 5% OCV and 25 ps uncertainty.

What it showed
--------------

Placement is within the 5% of the period (59 ps) that this stage allows, in both
modes::

   wns max -34.48
   tns max -437.29
   u_kalman/y0_q[0][2]$_DFF_P_/D  -34.48 (VIOLATED)
   u_kalman/y0_q[0][3]$_DFF_P_/D  -30.60 (VIOLATED)
   u_kalman/s_q2[37]$_DFF_P_/D    -15.43 (VIOLATED)

The worst endpoints are now the reciprocal seed (``y0_q``, normalisation of S
and the 64-entry table in one stage) and the top bits of the S sum. No timing
repair has run yet; the flow repairs after the clock tree. With no SLVT at all
there is room under the 32% cap for that repair.

Synthesis gave 84,880 cells with 13,661 flip-flops, 5% fewer cells than before
the change, so the lane stays above 1.5 times its ``cells`` figure (78,000) and
the size check still fails.

.. list-table::
   :header-rows: 1

   * - figure
     - second run
     - this run
   * - synthesized cells
     - 89,866
     - 84,880
   * - placed instances
     - 99,840
     - 83,243
   * - die
     - 151.2 x 167.4 um
     - 156.6 x 162.0 um
   * - utilization, (cells + macros) / core
     - 58.1%
     - 53.6%
   * - SLVT share
     - 12.8%
     - 0.0%
   * - WNS func / mbist (SS)
     - -227 ps / -227 ps
     - -34 ps / -34 ps
   * - TNS func (SS)
     - -61.4 ns
     - -0.44 ns
   * - worst hold, ideal clocks (SS)
     - -3.6 ps
     - -6.1 ps

Hold was read with ideal clocks and says little before the tree; it was not
checked at the fast corner.
