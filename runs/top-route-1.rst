Top routing, first run
======================

The first routing run of the top started before the lane was routed. The lane's
views came from its global-routing database (``flow/views.tcl`` with
``ABSTRACT_SOURCE=5_1_grt``, one corner a session), and the top was then
synthesized, floorplanned and placed again on them, with chains that keep to one
clock net at a time. The stages ran as the make targets do, through ORFS
directly, because the lane's own stages were still running. Figures are from the
flow's logs; areas are standard cells and taps from the databases.

What it showed
--------------

Placement gave 42,014 instances (5,819 um2). The tree added 370 delay buffers,
and the first tree runs showed three faults of the implementation mode's
constraints, each mended in ``constraints/opaleye_kf.sdc`` before the run that
counts here:

- The static test inputs missed setup at the root gates' test enables by up
  to 436 ps, counted from the tree's mean arrival, while the gates sit near
  the root. They now leave at the clock's source, without a hold check.
- The scan inputs to the lanes missed setup by 209 ps against the lanes'
  scan-input arcs, which the lane's view keeps whatever ``scan_en`` holds. Setup
  from the scan inputs is now dropped outside shift, as it already was at the
  lockup latches.
- Hold repair stalled at 10 passes a minute on 4,004 endpoints, led by
  core-to-control crossings 390 ps short. In the flow's two-corner session the
  control clock takes the slow corner's latency at the fast corner too. The
  flow now leaves hold across the two clocks to the sign-off modes.

After the tree, repair left setup at -159 ps (TNS -18.6 ns), all on clock gate
enables (the stub store's vector gates and the lane root gates). Hold repair
found 3,372 endpoints, added 1,215 buffers and stopped at -250 ps (TNS
-25.6 ns), the worst on the scan input of the core reset synchronizer's first
stage, which it could not mend. A gate enable is launched from the balanced tree
and captured at a gate that sits a subtree's insertion delay earlier, so each
such path loses 100 to 700 ps of its cycle. Area grew 20%, to 7,012 um2 in
49,345 instances.

Global routing on M2 to M7 did not converge. After 30 extra passes the router
took the non-default rules off the clock nets and started again, and it was
still in its third round of passes 45 minutes later. Over the lanes the top has
only M7, and the spine (36.2 um) and arms (24.8 um) carry every other wire.

Not reached: detailed routing, GDS, views and the sign-off run of the top.

Next run
--------

The gate enables need the plan's structure: each root gate's enable register on
the ungated root branch beside its gate, and the fine gates cloned or placed
near their registers so that their subtrees stay shallow. The congestion needs
the global router's map (written when the router stops) before the next
floorplan change.
