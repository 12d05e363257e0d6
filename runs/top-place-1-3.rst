Top placement, first three runs
===============================

The top was taken through placement three times on the lane views of the second
lane run (``make lane-views``, then ``make -o lane-views top-synth top-floorplan
top-gpl top-place``), with the candidate path at ``WINDOW_DEPTH`` 12. Timing by
``scripts/placed_timing.tcl`` with ``LEVEL=opaleye_kf`` and the lane's slow view,
in ``func`` and ``mbist`` at the slow corner.

First run
---------

Detailed placement stopped::

   [ERROR DPL-0033] u_lane2 overlaps PHY_EDGE_ROW_620_3_Right_1134

and the grid check failed on VSS (PSM-0069). The row cutter had left short rows
inside the halo of ``u_lane2``, in the channel between two bank halos, and no
strap reached them. ``flow/trim_rows.tcl`` now removes rows and their end caps
inside a macro's halo (``POST_TAPCELL_TCL``).

Timing read -769 ps, then -530 ps once the lane views were fixed. The views,
taken before the lane's clock tree, carried a clock-tree-path arc of 669 ps
minimum and 17.6 ns maximum (clock gates driving their flops unbuffered), which
the top took off every path into a lane. ``flow/lane_views.tcl`` now writes those
arcs as zero for views taken before the tree. The remaining -530 ps was the lockup
latches to ``scan_out``: they open on the falling edge, after the half-cycle port
budget, which only matters in shift, so outside shift that path is a setup false
path with its reason in the SDC.

Second and third runs
---------------------

The second run (rows trimmed, one setup repair pass after resizing,
``flow/post_resize.tcl``) reached -99 ps. The worst path was ``scan_in[12]``
driving ``u_lane1/scan_in[0]`` over 230 um straight from the port, which repair
does not buffer. The third run put a BUFx4 at each lane-chain ``scan_in`` and
placed the lanes on the top's row pairs and M4 tracks.

Global placement's congestion estimate stayed near 1.1 over about a fifth of the
tiles, but a trial global route of the third run found no overflow on any layer
(21.3% usage overall, 30% at most on M3), because the estimate spreads demand over
the lanes, which real routes go around.

.. list-table::
   :header-rows: 1

   * - run
     - die (um)
     - spine / arm (um)
     - utilization start / placed
     - WNS, func and mbist alike (ps)
     - TNS (ps)
     - instances
   * - 1
     - 361.26
     - 56.70 / 24.30
     - 40.9% / 41.4%
     - -769, then -530
     - -40,135, then -17,159
     - placement failed
   * - 2
     - 361.26
     - 56.70 / 24.30
     - 40.9% / 41.4%
     - -99.1
     - -172.6
     - 42,074
   * - 3
     - 362.88
     - 58.32 / 24.84
     - 39.3% / 39.7%
     - -48.3
     - -54.3
     - 42,154

The third run is within 5% of the period in both modes. Its utilization, 39.3%
against the specification's 55%, follows from the lane of that run, which was
too tall for its width: 55% would have needed a 14 um arm, lower than a 21.6 um
stub bank. The lane's shape was changed to one strap pitch taller than wide, which
the third lane run has.

The worst hold slack was -7 ps with ideal clocks, before any tree.
