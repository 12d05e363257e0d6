Lane placement, second run
==========================

The second lane run repeated the first with two changes: the lane got twelve
scan chains, and the floorplan stage no longer repaired timing
(``REMOVE_ABC_BUFFERS = 1``), since that repair had spent 12 minutes in the
first run for nothing. The Kalman ring was still the first version. Command:
``make lane-place FLOW_CORES=8``; timing by ``scripts/placed_timing.tcl`` in
``func`` and ``mbist`` at the slow corner with placement parasitics.

What it showed
--------------

Without the floorplan repair, no step of the placement stages swaps cells to a
faster flavour, so placement met the ring's long paths in the flavours that
synthesis chose, and the miss grew::

   wns max -227.01
   tns max -61353.88
   u_kalman/c_q1[1][33]$_DFF_P_/D  -227.01 (VIOLATED)
   u_kalman/b_lo_q1[29]$_DFF_P_/D  -223.95 (VIOLATED)
   u_kalman/d_lo_q1[28]$_DFF_P_/D  -221.09 (VIOLATED)

This confirmed that the paths, not the placement, set the miss: each of the
ring's first-stage products ran through a full carry-propagate adder behind a
seed-versus-state select with a 33-load enable tree. The stage was rebuilt so
that every product leaves its stage in carry-save form and the seed is merged at
write-back (commit "Keep the ring's products in carry-save form across stage
boundaries"). On the synthesized netlist alone, the lane went from -155 ps with
353 failing endpoints to +293 ps with none, and to +114 ps when mapped to RVT and
LVT only.

The lane views of this run (``make lane-views``) fed the first top placement.

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - this run
   * - placed instances
     - 97,872
     - 99,840
   * - SLVT share
     - 15.3%
     - 12.8%
   * - WNS func / mbist (SS)
     - -156 ps / -156 ps
     - -227 ps / -227 ps
   * - TNS func (SS)
     - -29.7 ns
     - -61.4 ns
