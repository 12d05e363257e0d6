Lane placement, first run
=========================

The first lane run took the complete lane RTL (flow synthesis of 17:44 on
2026-12-20, eight scan chains, the Kalman ring as first written) through
global and detailed placement on the generated floorplan. Command:
``make lane-place FLOW_CORES=8``, then ``scripts/placed_timing.tcl`` in
``func`` and ``mbist`` at the slow corner with placement parasitics.

What it showed
--------------

Synthesis gave 89,866 cells and 13,117 flip-flops, and placement 97,872
instances, almost four times the plan's 26,000. The floorplan script sized
the die at 151.2 x 167.4 um for a planned 53.2% utilization. Placement ended
at 58% (``report_design_area``), 15.3% SLVT.

Timing missed by far more than the 5% that placement is allowed. Every one of
the worst endpoints sits in the first stages of the Kalman ring::

   wns max -156.07
   tns max -29693.54
   u_kalman/d_lo_q1[27]$_DFF_P_/D   -156.07 (VIOLATED)
   u_kalman/a_hi_q1[29]$_DFF_P_/D   -141.86 (VIOLATED)
   u_kalman/cq_lo_q9[38]$_DFF_P_/D  -129.78 (VIOLATED)
   u_kalman/k0_lo_q9[35]$_DFF_P_/D  -126.72 (VIOLATED)

The worst path starts at the feed's ``out_present`` flop, fans out through a
33-load buffer tree to the seed-versus-state select, and then runs through a
full 15 x 15 product with its carry-propagate adder into stage 1. Before
placement the same paths were already 85 ps short with every cell on them
swapped to SLVT, so sizing alone cannot close them. The floorplan stage's own
repair spent 12 minutes without effect, and it was turned off for later runs
(``REMOVE_ABC_BUFFERS = 1``).

The lane's 13,117 flip-flops also overfill eight scan chains of 1,500.

Fix that followed
-----------------

The lane got twelve scan chains and the floorplan repair was turned off (second
run). The ring itself was rebuilt after the second run.

.. list-table::
   :header-rows: 1

   * - figure
     - this run
   * - synthesized cells
     - 89,866
   * - placed instances
     - 97,872
   * - utilization after placement
     - 58%
   * - SLVT share
     - 15.3%
   * - WNS func / mbist (SS)
     - -156 ps / -156 ps
   * - TNS func (SS)
     - -29.7 ns
