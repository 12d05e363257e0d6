Top placement, fourth run
=========================

The fourth top run used the views of the third lane run (156.6 x 162.0 um, the
rebuilt Kalman ring) and the committed flow scripts:
``make -o lane-place lane-views`` and ``make -o lane-views top-place`` in the
build folder of that lane run, then ``scripts/placed_timing.tcl`` with
``LEVEL=opaleye_kf`` and the lane's slow view, in ``func`` and ``mbist`` at the
slow corner, and ``scripts/check_floorplan.py`` on the placed database.

What it showed
--------------

With the squarer lane the floorplan script could size the spine and arms for
the specification's 55%: a 351.54 um square die, a 36.2 um spine and a 24.8 um
arm, which still holds a stub-bank row. The floorplan check passes on every
item::

   FIGURE utilization_starting_pct 55.1
   FIGURE utilization_placed_pct 55.9
   FIGURE slvt_pct 21.6
   FIGURE longest_chain 982
   check_floorplan opaleye_kf: PASS

Placement is within the 5% of the period allowed at this stage. A single
endpoint fails, the scan input of one lane chain, which the post-tree repair is
expected to buffer::

   wns max -47.66
   tns max -47.66
   u_lane1/scan_in[9] (kf_lane)   946.21  993.87  -47.66 (VIOLATED)

The timing rests on lane views taken before the lane's clock tree, with the
tree-path arcs written as zero, and on typical-only SRAM views; it is an
estimate until the lane is routed and its views are written again.

.. list-table::
   :header-rows: 1

   * - figure
     - third top run
     - this run
   * - die
     - 362.88 um
     - 351.54 um
   * - spine / arm
     - 58.32 / 24.84 um
     - 36.2 / 24.8 um
   * - utilization, start / placed
     - 39.3% / 39.7%
     - 55.1% / 55.9%
   * - WNS func and mbist (SS)
     - -48.3 ps
     - -47.7 ps
   * - TNS (SS)
     - -54.3 ps
     - -47.7 ps
   * - placed instances (cells, without taps)
     - 36,930
     - 37,510
   * - SLVT share
     - 21.9%
     - 21.6%
   * - worst hold, ideal clocks
     - -7 ps
     - -1.4 ps
