Runs
====

One row per run that decided something, and one per stage of the routing runs.
For the placement runs, slack is at the slow corner (SS, 0.63 V, 100 C) with 5%
OCV and 25 ps setup uncertainty, in ``func`` (``mbist`` gave the same figures in
every run here), from ``scripts/placed_timing.tcl`` with placement parasitics,
and hold is with ideal clocks. For the routing runs, slack is the flow's own
after its repair at each stage, with both corners loaded, propagated clocks and
the implementation mode's constraints, and hold is against the flow's 15 ps
margin. Overflow is the global placer's weighted routing congestion for the
placement runs, and the global router's for the routing runs. DRC is the
detailed router's violation count, or on a sign-off row what that run's routing
and DRC checks found. On a sign-off row slack and hold are the sign-off
command's worst over modes and corners. Area is standard cells and taps.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - lane-place-1
     - ``kf_lane``
     - detailed placement
     - -156
     - -29.7
     - -2.2
     - not kept
     - not routed
     - 13,512
     - ``runs/lane-place-1.rst``
   * - lane-place-2
     - ``kf_lane``
     - detailed placement
     - -227
     - -61.4
     - -3.6
     - 1.018
     - not routed
     - 13,628
     - ``runs/lane-place-2.rst``
   * - lane-place-3
     - ``kf_lane``
     - detailed placement
     - -34
     - -0.44
     - -6.1
     - 1.005
     - not routed
     - 12,548
     - ``runs/lane-place-3.rst``
   * - top-place-1
     - ``opaleye_kf``
     - global placement (detailed placement failed)
     - -769
     - -40.1
     - not read
     - 1.091
     - not routed
     - not read
     - ``runs/top-place-1-3.rst``
   * - top-place-2
     - ``opaleye_kf``
     - detailed placement
     - -99
     - -0.17
     - not read
     - 1.098
     - not routed
     - not read
     - ``runs/top-place-1-3.rst``
   * - top-place-3
     - ``opaleye_kf``
     - detailed placement
     - -48
     - -0.05
     - -7
     - 1.098 (trial global route: no overflow)
     - not routed
     - not read
     - ``runs/top-place-1-3.rst``
   * - top-place-4
     - ``opaleye_kf``
     - detailed placement
     - -48
     - -0.05
     - -1.4
     - 1.176
     - not routed
     - 5,809
     - ``runs/top-place-4.rst``
   * - lane-route-1
     - ``kf_lane``
     - clock tree
     - +0.5
     - 0.0
     - met (15 ps margin)
     - 
     - not routed
     - 14,094
     - ``runs/lane-route-1.rst``
   * - lane-route-1
     - ``kf_lane``
     - global routing
     - 0.0
     - 0.0
     - met (15 ps margin)
     - 0 (M2 41%, M3 37%)
     - not routed
     - 14,168
     - ``runs/lane-route-1.rst``
   * - lane-route-1
     - ``kf_lane``
     - detailed routing, 7 passes
     - not read
     - not read
     - not read
     - 0
     - 0 (router)
     - 14,168
     - ``runs/lane-route-1.rst``
   * - top-route-1
     - ``opaleye_kf``
     - clock tree
     - -159
     - -18.6
     - -250
     - 
     - not routed
     - 7,012
     - ``runs/top-route-1.rst``
   * - top-route-1
     - ``opaleye_kf``
     - global routing (did not converge)
     - not read
     - not read
     - not read
     - not cleared after 60 passes
     - not routed
     - 7,012
     - ``runs/top-route-1.rst``
   * - lane-eco-1
     - ``kf_lane``
     - ECO repairs; detailed routing stopped by DRT-1231
     - +12.1
     - 0.0
     - +2.3
     - 
     - not routed
     - not read
     - ``runs/lane-eco-1.rst``
   * - top-route-2
     - ``opaleye_kf``
     - placement
     - not read
     - not read
     - not read
     - 707 (probe before the tree, trial U with layers)
     - not routed
     - 5,807
     - ``runs/top-route-2.rst``
   * - top-route-2a
     - ``opaleye_kf``
     - clock tree (platform's buffers)
     - -105
     - -0.6
     - -293
     - 
     - not routed
     - 7,153
     - ``runs/top-route-2.rst``
   * - top-route-2a
     - ``opaleye_kf``
     - global routing (stopped)
     - not read
     - not read
     - not read
     - 39,541 after 25 passes
     - not routed
     - 7,153
     - ``runs/top-route-2.rst``
   * - top-route-2
     - ``opaleye_kf``
     - clock tree (BUFx4 to BUFx12f)
     - -369
     - -32.1
     - -539
     - 
     - not routed
     - 6,728
     - ``runs/top-route-2.rst``
   * - top-route-2
     - ``opaleye_kf``
     - global routing
     - not read
     - not read
     - not read
     - 5,691 after 10 passes, kept
     - not routed
     - 6,728
     - ``runs/top-route-2.rst``
   * - top-route-2
     - ``opaleye_kf``
     - detailed routing (five passes)
     - not read
     - not read
     - not read
     - 
     - 5,537
     - 6,728
     - ``runs/top-route-2.rst``
   * - top-route-2
     - ``opaleye_kf``
     - sign-off run (DRC not finished)
     - -369.8
     - -67.6
     - -385.9
     - 
     - 4 of 38 routing items
     - 6,728
     - ``runs/top-route-2.rst``
   * - lane-route-2
     - ``kf_lane``
     - clock tree, chains by place (stopped)
     - not read
     - not read
     - -16.8 after 12,571 buffers
     - 
     - not routed
     - not read
     - ``runs/lane-route-2.rst``
   * - lane-route-2
     - ``kf_lane``
     - clock tree
     - +2.0
     - 0.0
     - +15.0 (2,723 buffers)
     - 
     - not routed
     - 13,534
     - ``runs/lane-route-2.rst``
   * - lane-route-2
     - ``kf_lane``
     - global routing
     - +1.0
     - 0.0
     - +15.0
     - 0
     - not routed
     - 13,567
     - ``runs/lane-route-2.rst``
   * - lane-route-2
     - ``kf_lane``
     - detailed routing, pass 7
     - not read
     - not read
     - not read
     - 
     - 0
     - 13,567
     - ``runs/lane-route-2.rst``
   * - lane-route-2
     - ``kf_lane``
     - ECO repair before routing (routing killed, out of memory)
     - +12.4
     - 0.0
     - +3.0
     - 
     - not routed
     - not read
     - ``runs/lane-route-2.rst``
   * - lane-route-2
     - ``kf_lane``
     - sign-off run
     - -8.9
     - -0.07
     - -4.3 (FF)
     - 
     - 0 (DRC passes)
     - 13,485
     - ``runs/lane-route-2.rst``
   * - top-route-3a
     - ``opaleye_kf``
     - clock tree, port registers moved (stopped)
     - -349
     - -12.3
     - -463 (6,369 buffers)
     - 
     - not routed
     - not read
     - ``runs/top-route-3.rst``
   * - top-route-3
     - ``opaleye_kf``
     - clock tree, gates and port registers moved
     - -258
     - -8.8
     - -462 (2,289 buffers)
     - 
     - not routed
     - 6,793
     - ``runs/top-route-3.rst``
   * - top-route-3
     - ``opaleye_kf``
     - global routing
     - not read
     - not read
     - not read
     - 6,699 after 10 passes, kept
     - not routed
     - 6,793
     - ``runs/top-route-3.rst``
   * - top-route-3
     - ``opaleye_kf``
     - detailed routing (five passes)
     - not read
     - not read
     - not read
     - 
     - 9,913
     - 6,793
     - ``runs/top-route-3.rst``
   * - top-route-3
     - ``opaleye_kf``
     - sign-off run
     - -316.2
     - -28.8
     - -463.4
     - 
     - 4 of 38 routing items; 1,007 DRC markers
     - 6,793
     - ``runs/top-route-3.rst``
   * - closure-1
     - ``kf_lane``
     - clock tree
     - +3.0
     - 0
     - +15.0 (1,398 buffers)
     - 
     - not routed
     - not read
     - ``runs/closure-1.rst``
   * - closure-1
     - ``kf_lane``
     - global routing
     - +6.1
     - 0
     - +6.4 (297 buffers)
     - 0
     - not routed
     - not read
     - ``runs/closure-1.rst``
   * - closure-1
     - ``kf_lane``
     - detailed routing (seven passes)
     - not read
     - not read
     - not read
     - 
     - 0
     - not read
     - ``runs/closure-1.rst``
   * - closure-1
     - ``opaleye_kf``
     - global-route probe, placed (lane abstract with M6 open)
     - not timed
     - not timed
     - not timed
     - 46
     - not routed
     - not read
     - ``runs/closure-1.rst``
   * - closure-1
     - ``opaleye_kf``
     - global-route probe, builder's tree
     - -454.8
     - -14.0
     - -397.5 (6,834 buffers)
     - 609
     - not routed
     - not read
     - ``runs/closure-1.rst``
   * - closure-1
     - ``opaleye_kf``
     - global-route probe, designed trunk
     - -113.2
     - -1.1
     - -311.4 (5,895 buffers)
     - 170
     - not routed
     - not read
     - ``runs/closure-1.rst``
   * - closure-1
     - ``kf_lane``
     - ECO (five routing passes)
     - +14.1
     - 0
     - +2.0 (6 buffers)
     - 
     - 0
     - not read
     - ``runs/closure-1.rst``
   * - closure-1
     - ``kf_lane``
     - sign-off run
     - -26.7
     - -0.04
     - -4.5 (FF)
     - 
     - 0 (DRC passes)
     - 13,216
     - ``runs/closure-1.rst``
   * - closure-2
     - ``kf_lane``
     - ECO (five routing passes)
     - +14.1
     - 0
     - +10.1 (44 buffers)
     - 
     - 0
     - not read
     - ``runs/closure-2.rst``
   * - closure-2
     - ``kf_lane``
     - sign-off run
     - +14.9
     - 0
     - +0.1 (FF)
     - 
     - 0 (DRC passes)
     - 13,221
     - ``runs/closure-2.rst``
   * - closure-2
     - ``opaleye_kf``
     - global-route probe, designed trunk, no M6/M7 reserve (probe B)
     - -156.0
     - -0.7
     - -260.4 (5,895 buffers)
     - 0
     - not routed
     - not read
     - ``runs/closure-2.rst``
   * - closure-2
     - ``opaleye_kf``
     - tree stage on the final lane views
     - -56.1
     - -0.1
     - -139.0 (5,848 buffers)
     - 
     - not routed
     - not read
     - ``runs/closure-2.rst``
   * - closure-2
     - ``opaleye_kf``
     - global routing, repair stopped after 110 minutes
     - not read
     - not read
     - -437.1 (TNS -12.8 ns)
     - 0
     - not routed
     - not read
     - ``runs/closure-2.rst``
   * - closure-2
     - ``opaleye_kf``
     - routability probe: tree database routed without repair
     - not read
     - not read
     - not read
     - 0
     - 0
     - not read
     - ``runs/closure-2.rst``
   * - closure-2
     - ``opaleye_kf``
     - trial T: tree database to GDS, setup-only repair after global routing; sign-off without drc
     - -170.2
     - -0.3
     - -423.3
     - 0
     - 0 (routing, LVS and DRC pass)
     - 6,669
     - ``runs/closure-2.rst``
   * - top-clock-trunk
     - ``opaleye_kf``
     - clock tree trials on the placed top of top-route-3 (designed trunk, enables balanced)
     - -90
     - not read
     - -149 (385 buffers)
     - 
     - not routed
     - not read
     - ``runs/top-clock-trunk.rst``
   * - top-grid-1
     - ``opaleye_kf``
     - static drop estimate of the new bump mesh on a placed 351.54 um top
     - 
     - 
     - 
     - 
     - not routed
     - not read
     - ``runs/top-grid-1.rst``
   * - bench-chi-square
     - both
     - bench with the chi-square judged against the double fit
     - 
     - 
     - 
     - 
     - 
     - 
     - ``runs/bench-chi-square.rst``
   * - closure-3
     - ``kf_lane``
     - ECO, 20 ps hold margin, first run (HB4xp67 hold buffers)
     - +14.1
     - 
     - +20.0 (1,721 buffers)
     - 
     - 153
     - not read
     - ``runs/closure-3.rst``
   * - closure-3
     - ``kf_lane``
     - ECO, 20 ps hold margin, flow's cells only
     - 
     - 
     - 1,818 buffers
     - 
     - 719
     - not read
     - ``runs/closure-3.rst``
   * - closure-3
     - ``opaleye_kf``
     - stages through detailed routing on the first ECO's lane views
     - 
     - 
     - 5,996 buffers at the tree stage
     - 
     - 0
     - not read
     - ``runs/closure-3.rst``
   * - closure-4
     - ``kf_lane``
     - flow from an empty build folder through its final stage (global routing repair 40.7 min, detailed routing 54.4 min)
     - 
     - 
     - 1,398 buffers at the tree stage
     - none
     - 0
     - not read
     - ``runs/closure-4.rst``
   * - closure-4
     - ``kf_lane``
     - ECO at a 14 ps hold margin (161 hold buffers, 478 nets routed again in six passes)
     - +14.1
     - 
     - +14.0
     - 
     - 0
     - not read
     - ``runs/closure-4.rst``
   * - closure-4
     - ``kf_lane``
     - sign-off run on the ECO's final database (25 checks passed; electrical and ir open)
     - +15.2
     - 
     - +6.3
     - 
     - 0
     - 13,236
     - ``runs/closure-4.rst``
   * - closure-4
     - ``opaleye_kf``
     - trials A to H of the top's tree stage on the lane's tree-stage views (A and H shown)
     - -110.1 (A), -22.5 (H)
     - 
     - 4,276 buffers (A), 2,740 (H)
     - none at global route (A, B, C, F)
     - not routed
     - not read
     - ``runs/closure-4.rst``
   * - closure-4
     - ``opaleye_kf``
     - trial F routed on the lane's tree-stage views; slack read by a trial script with the final stage's parasitics
     - -34.7
     - 
     - -128.1 (no hold repair after the tree stage)
     - none
     - 0
     - not read
     - ``runs/closure-4.rst``
   * - closure-4
     - ``opaleye_kf``
     - stages through the final stage on the final lane views at 55% (tree stage 2,724 hold buffers; global routing 11.5 min; detailed routing 46.8 min)
     - -21.9 (tree stage)
     - 
     - -121.9 (tree stage)
     - none
     - 1
     - not read
     - ``runs/closure-4.rst``
   * - closure-4
     - ``opaleye_kf``
     - sign-off run of selected checks on the final stage before the ECO (11 checks passed, ir and grid among them)
     - -13.6
     - 
     - -182.9
     - 
     - 1
     - not read
     - ``runs/closure-4.rst``
   * - closure-5
     - ``kf_lane``
     - rebuilds on three grids: overflow at the south-east corner (M5 and M6 every 2.7 um), congestion in the incremental route (the same with a tenth of M4 and M5 kept), GRT-0183 on a clock net (grid of fcbe9ca); a fourth on 39d93b5 was still running
     - 
     - 
     - 275 buffers at global routing (fourth rebuild)
     - 12 edges (first), none (second and third)
     - not routed
     - not read
     - ``runs/closure-5.rst``
   * - closure-5
     - ``opaleye_kf``
     - stages through the final stage on the closure-4 views (memory clock buffers in the cluster trees, a buffer at each gate with several chains; tree stage 2,295 hold buffers; detailed routing 38.3 min)
     - -11.0 (tree stage)
     - 
     - -118.3 (tree stage)
     - none
     - 0
     - not read
     - ``runs/closure-5.rst``
   * - closure-5
     - ``opaleye_kf``
     - sign-off run of selected checks on the final stage before the ECO (12 checks passed, routing among them)
     - -2.5
     - 
     - -90.9
     - 
     - 0
     - not read
     - ``runs/closure-5.rst``
   * - closure-5
     - ``opaleye_kf``
     - ECO (716 hold buffers, 6,415 nets to route again), stopped in its full reroute at 12,220 violations
     - 
     - 
     - -27.5 (flow's view)
     - 
     - 12,220 (stopped)
     - not read
     - ``runs/closure-5.rst``
   * - closure-6
     - ``opaleye_kf``
     - trial ECO in two sessions on a copy of the closure-5 top: incremental route stopped on DRT-1231, full route in a session of its own stopped after eight passes
     - 
     - 
     - +14 (flow's view)
     - 
     - 944 (stopped)
     - not read
     - ``runs/closure-6.rst``
   * - closure-6
     - ``opaleye_kf``
     - stages through the final stage on the closure-5 lane views (commit a9561ab); its ECO (4,105 BUFx2) stopped in the incremental global route after over 80 minutes
     - +9.8 (final, flow's view)
     - 
     - -127.7 (final, flow's view)
     - none
     - 0
     - not read
     - ``runs/closure-6.rst``
   * - closure-6
     - ``opaleye_kf``
     - stages through the final stage with the tree stage's hold-only repair (commit 710b6e3, 3,925 hold buffers in the tree stage), own build folder
     - -21.9 (final, ECO's view)
     - 
     - -135.4 (final, ECO's view)
     - none
     - 0
     - not read
     - ``runs/closure-6.rst``
   * - closure-6
     - ``opaleye_kf``
     - ECO (commit 920adbc: 1,170 HB4xp67, full global and detailed route), final stage and views
     - +17.3 (flow's view)
     - 
     - +14.0 (flow's view)
     - none
     - 0
     - not read
     - ``runs/closure-6.rst``
   * - closure-6
     - ``kf_lane``
     - rebuild on the grid of M5 from 4.2 um, M6 every 2.7 um and 0.216 um register-file straps: GRT-0232 in the incremental route after hold repair, 36 squares at the south-east pin corner
     - 
     - 
     - 323 buffers at global routing
     - none (first pass), GRT-0232 after repair
     - not routed
     - not read
     - ``runs/closure-6.rst``
   * - closure-6
     - ``opaleye_kf``
     - sign-off run on the ECO's final database (SIGNOFF FAIL, 24 checks passed; fails electrical and clocks, open slack and levels)
     - -150.6
     - -0.355
     - -59.0 (FF)
     - 
     - 0 (routing and DRC pass)
     - 6,466 (cell area in the record)
     - ``runs/closure-6.rst``
   * - closure-6
     - ``kf_lane``
     - rebuild on the grid of commit d13c6e5 through its final stage (routed; ``signoff run --only ir`` on it 0.26% VDD / 0.32% VSS); no ECO or sign-off yet
     - 
     - 
     - 201 buffers at global routing
     - none
     - 0
     - not read
     - ``runs/closure-6.rst``
   * - closure-7
     - ``kf_lane``
     - ECO on the d13c6e5 lane (eco.tcl of a770ca5), views, full sign-off: SIGNOFF FAIL, 26 passed, clock slew 78.8 ps on 12 slot-table registers
     - +13.9 (sign-off, SS)
     - 
     - +7.8 (sign-off, FF)
     - none
     - 0
     - 13,230 (cell area in the record)
     - ``runs/closure-7.rst``
   * - closure-7
     - ``kf_lane``
     - ECO again with the far-leaf-buffer step (commit 4253ab6), views, full sign-off: **SIGNOFF PASS**, 28 checks
     - +14.0 (sign-off, SS)
     - 0
     - +3.7 (sign-off, FF)
     - none
     - 0
     - 13,230 (cell area in the record)
     - ``runs/closure-7.rst``
   * - closure-7
     - ``opaleye_kf``
     - learning top: stages on the lane's tree-stage views, both ECO passes on the first lane ECO's views; ``signoff run --only slack,clocks,electrical`` in a copy naming those views
     - -253.3 (sign-off, SS)
     - 
     - -15.0 (sign-off, SS, shift)
     - none
     - 0 (router)
     - not read
     - ``runs/closure-7.rst``
   * - closure-7
     - ``opaleye_kf``
     - final stage and two-pass ECO on the signed-off lane's views, full sign-off: SIGNOFF FAIL, 23 passed; clocks' own items and levels pass
     - -223.8 (sign-off, SS)
     - -0.224
     - -16.5 (sign-off, FF)
     - none
     - 658 (M4.W.3, inside the lane copies)
     - not read
     - ``runs/closure-7.rst``
   * - closure-8
     - ``opaleye_kf``
     - rebuilt from synthesis on the signed-off lane's views to its final stage
     - -168.2 (flow, SS, at the ECO's start)
     - 
     - -99.9 (flow)
     - 0
     - 0
     - not read
     - ``runs/closure-8.rst``
   * - closure-8
     - ``opaleye_kf``
     - two-pass ECO on 6396f0d, full sign-off (run 1): SIGNOFF FAIL, 25 passed
     - -660.5 (sign-off, SS)
     - -4.215
     - -72.3 (sign-off, FF)
     - none
     - 658 (M4.W.3, nested register files)
     - 6,556 (cell area in the record)
     - ``runs/closure-8.rst``
   * - closure-8
     - ``opaleye_kf``
     - second ECO pass again on bd49232, full sign-off (run 2): SIGNOFF FAIL, 25 passed; macros passes
     - -246.4 (sign-off, SS)
     - -3.392
     - -57.6 (sign-off, FF)
     - none
     - 658 (M4.W.3, nested register files)
     - 6,580 (cell area in the record)
     - ``runs/closure-8.rst``
   * - closure-9
     - ``kf_lane``
     - rebuilt from an empty build folder (``make lane-views``, commit bd49232), ECO, views, full sign-off: **SIGNOFF PASS**, 28 checks
     - +14.2 (sign-off, SS)
     - 0
     - +7.1 (sign-off, FF)
     - none
     - 0
     - 13,233 (cell area in the record)
     - ``runs/closure-9.rst``
   * - closure-9
     - ``opaleye_kf``
     - probe on the lane's tree-stage views in a build folder of its own, through global routing, with the gate clones of commit 2be8b70
     - -4.4 (flow, after global routing)
     - 
     - 
     - 0
     - 
     - not read
     - ``runs/closure-9.rst``
   * - closure-9
     - ``opaleye_kf``
     - first build (commit 2be8b70) on the closure-9 lane's views to its final stage
     - +8.4 (flow, after global routing)
     - 
     - +15.0 (flow, tree stage)
     - 0
     - 0
     - not read
     - ``runs/closure-9.rst``
   * - closure-9
     - ``opaleye_kf``
     - first ECO pass of the first build (its view), stopped in its detailed route
     - +10.2 (flow, ECO view)
     - 
     - +14.0 (flow, ECO view)
     - 
     - 
     - not read
     - ``runs/closure-9.rst``
   * - closure-9
     - ``opaleye_kf``
     - second build (commit 5e4e6e9) from the tree stage; detailed routing not finished (19 violations left at the session's end)
     - -6.8 (flow, after global routing)
     - 
     - +15.0 (flow, tree stage)
     - 0
     - 
     - not read
     - ``runs/closure-9.rst``
   * - closure-10
     - ``opaleye_kf``
     - built on the closure-9 lane's views with roots split by place and the balance on the global routes (commits 16861b4, dcb0356), through global routing
     - +1.3 (flow, after global routing)
     - 
     - 
     - 0
     - 
     - not read
     - ``runs/closure-10.rst``
   * - closure-10
     - ``opaleye_kf``
     - detailed routing, final, first ECO pass with its full route (commit dcb0356)
     - +10.7 (flow, ECO view)
     - 
     - -19.4 (flow, ECO view)
     - 
     - 0
     - not read
     - ``runs/closure-10.rst``
   * - closure-10
     - ``opaleye_kf``
     - full sign-off run on the first ECO pass's final database (not recorded), stopped in its drc when the final database was ready: electrical, slack and clocks fail, port skew and capacitance pass, 24 checks pass
     - -569.1 (sign-off, SS)
     - -19.0 (sign-off, SS)
     - -31.4 (sign-off, FF)
     - none
     - drc not finished
     - not read
     - ``runs/closure-10.rst``
   * - closure-10
     - ``opaleye_kf``
     - second ECO pass (commit f4e566f) with the make rule's full reroute, final, views
     - +8.1 (flow, ECO view)
     - 
     - +14.0 (flow, ECO view)
     - 
     - 0
     - not read
     - ``runs/closure-10.rst``
   * - closure-10
     - ``opaleye_kf``
     - full sign-off run on the final database (``--record``): SIGNOFF FAIL, 25 passed; clocks failed only on the two pending rows left with nothing under them (port skew and clock slew pass); slack, electrical and drc open
     - -545.0 (sign-off, SS)
     - -18.6 (sign-off, SS)
     - -1.4 (sign-off, FF)
     - none
     - 658 (M4.W.3, nested register files)
     - not read
     - ``runs/closure-10.rst``
   * - closure-11
     - ``opaleye_kf``
     - RTL of commit d8354c6 (input streams on their own): ``--only lock,design,bench,mutants,coverage`` passed, 15 of 15 bench items; netlist stage and early sign-off run
     - not run
     - 
     - not run
     - 
     - 
     - not read
     - ``runs/closure-11.rst``
   * - closure-11
     - ``kf_lane``
     - rebuilt from an empty build folder (flow of closure-9) through detailed routing, final, ECO, ECO route (0 violations), ECO final and views
     - -50.86 (flow, ECO view before its repairs, as closure-9)
     - 
     - -1.62 (flow, ECO view before its repairs)
     - not read
     - 0
     - not read
     - ``runs/closure-11.rst``
   * - closure-11
     - ``kf_lane``
     - full sign-off run on the final database of the ECO (``signoff run signoff/kf_lane.toml -j 6 --record``): SIGNOFF PASS, 28 passed
     - +14.2 (sign-off, SS)
     - 0
     - +7.1 (sign-off, FF)
     - none
     - 0
     - 13,233 (cell area in the record)
     - ``runs/closure-11.rst``
   * - closure-11
     - ``opaleye_kf``
     - probe on the lane's tree-stage views (``make top-grt LANE_VIEWS=$PWD/build/kf_lane/views_cts``), new RTL, through global routing
     - -45.5 (flow)
     - 
     - 
     - none (14.91%)
     - not routed
     - not read
     - ``runs/closure-11.rst``
   * - closure-11
     - ``opaleye_kf``
     - new RTL on the rebuilt lane's views (``make top-views``): synthesis to detailed routing and final; first ECO pass stopped at its AXI hold repair (view -416.05 ps, 611 buffers) and started again with ``flow/eco.tcl`` leaving hold within ``ctrl_clk`` to the modes' sessions (its route and the second pass are in the rows below)
     - -21.0 (flow, global routing)
     - 
     - -30.4 at FF, -39.1 at SS (the sign-off modes' hold sessions)
     - none (14.75%)
     - 0
     - not read
     - ``runs/closure-11.rst``
   * - closure-11
     - ``kf_lane``
     - the same final database signed off again with the bench of commit bc0812b (``--record``): SIGNOFF PASS, 28 passed, figures unchanged; 18 of 20 control mutants caught
     - +14.2 (sign-off, SS)
     - 0
     - +7.1 (sign-off, FF)
     - none
     - 0
     - 13,233 (cell area in the record)
     - ``runs/closure-11.rst``
   * - closure-11
     - ``opaleye_kf``
     - first ECO pass's route (every net, 0 violations) and final; second ECO pass (view setup -54.63 to +5.26 ps, hold -8.09 to +14.01 ps), its incremental route stopped by hand and the full reroute to 0 violations; final and views
     - +5.26 (flow, second ECO pass's view)
     - 
     - +14.01 (flow, second ECO pass's view)
     - 
     - 0
     - not read
     - ``runs/closure-11.rst``
   * - closure-11
     - ``opaleye_kf``
     - full sign-off run on the final database of the second ECO pass (``--record``): SIGNOFF OPEN, 26 passed; slack, electrical and drc open on pending items only (setup on one gate clone enable, 7 slew pins, the M4.W.3 ``tool:`` row)
     - -61.6 (sign-off, SS)
     - -0.06 (sign-off, SS)
     - +3.5 (sign-off, FF)
     - none
     - 658 (M4.W.3, nested register files)
     - not read
     - ``runs/closure-11.rst``
   * - closure-11
     - ``opaleye_kf``
     - probe of a third pass on the second pass's route (``runs/probes/closure-11-third-pass.tcl``, run at commit fe48d70; ``flow/eco3.tcl`` replaced it): the held gate's enable logic copied beside its far clone, repeaters on three long nets, incremental route; ``--only slack,electrical``, not recorded
     - -1.6 (sign-off, SS)
     - -0.002 (sign-off, SS)
     - +3.5 (sign-off, FF)
     - 
     - 0 (router)
     - not read
     - ``runs/closure-11.rst``
   * - closure-11
     - ``kf_lane``
     - views written again in place from the same final database with ``flow/views.tcl`` of commit d8fa101, without the SDC's driving cells (``make -o lane-eco-final lane-views``): clock tree paths 31.6 to 36.6 ps lower at SS, 11.6 to 13.6 ps at FF
     - 
     - 
     - 
     - 
     - 
     - not read
     - ``runs/closure-11.rst``
   * - closure-11
     - ``opaleye_kf``
     - sign-off's slack on the second pass's final database with those views (``--only slack``, not recorded)
     - -61.6 (sign-off, SS)
     - -0.06 (sign-off, SS)
     - +1.5 (sign-off, FF)
     - 
     - 
     - not read
     - ``runs/closure-11.rst``
   * - closure-11
     - ``kf_lane``
     - the same final database signed off again with the bench of commit c0596ed (``--record``): SIGNOFF PASS, 28 passed, figures unchanged; 18 of 20 control mutants caught
     - +14.2 (sign-off, SS)
     - 0
     - +7.1 (sign-off, FF)
     - none
     - 0
     - 13,233 (cell area in the record)
     - ``runs/closure-11.rst``
   * - closure-11
     - ``opaleye_kf``
     - third ECO pass (``flow/eco3.tcl``, variant ``eco3``): enable logic copied beside the held gate's far clone, slew repeaters, faster buffers on two paths; incremental route 40.4 min to 0 violations; final and views
     - +5.3 (flow, the pass's view of its five endpoints)
     - 
     - 
     - 
     - 0
     - not read
     - ``runs/closure-11.rst``
   * - closure-11
     - ``opaleye_kf``
     - sign-off's slack and electrical checks on the third pass's final database (``--only slack,electrical``, own output folder, not recorded): the setup and slew rows have nothing under them
     - +1.2 (sign-off, SS)
     - 0
     - +1.5 (sign-off, FF)
     - 
     - 
     - not read
     - ``runs/closure-11.rst``
   * - closure-11
     - ``opaleye_kf``
     - full sign-off run on the final database of the third ECO pass (``--record``): SIGNOFF OPEN, 28 passed; drc open on the M4.W.3 ``tool:`` row alone
     - +1.2 (sign-off, SS)
     - 0
     - +1.5 (sign-off, FF)
     - none
     - 658 (M4.W.3, nested register files)
     - not read
     - ``runs/closure-11.rst``
   * - closure-11
     - ``opaleye_kf``
     - fourth ECO pass (``flow/eco4.tcl``, variant ``eco4``): a BUFx4 in front of each lane's clock pin; incremental route 37.7 min to 0 violations; final and views; ``--only slack,electrical,clocks`` passed (not recorded)
     - +1.2 (sign-off, SS)
     - 0
     - +3.5 (sign-off, FF)
     - 
     - 0 (router)
     - not read
     - ``runs/closure-11.rst``
   * - closure-11
     - ``opaleye_kf``
     - full sign-off run on the final database of the fourth ECO pass (``--record``): SIGNOFF OPEN, 28 passed; drc open on the M4.W.3 ``tool:`` row alone
     - +1.2 (sign-off, SS)
     - 0
     - +3.5 (sign-off, FF)
     - none
     - 658 (M4.W.3, nested register files)
     - not read
     - ``runs/closure-11.rst``
   * - closure-12
     - ``kf_lane``
     - rebuilt from an empty build folder with the committed flow (``make lane-views``): every step read as closure-11 (detailed route 1,788 violations after its first pass, then 0; ECO view -50.86 to +14.28 ps; ECO route 2,414 to 0)
     - -50.86 (flow, ECO view before its repairs)
     - 
     - -1.62 (flow, ECO view before its repairs)
     - not read
     - 0
     - not read
     - ``runs/closure-12.rst``
   * - closure-12
     - ``kf_lane``
     - full sign-off run on the final database of the ECO (``signoff run signoff/kf_lane.toml -j 6 --record``): SIGNOFF PASS, 28 passed, closure-11's figures
     - +14.2 (sign-off, SS)
     - 0
     - +7.1 (sign-off, FF)
     - none
     - 0
     - 13,233 (cell area in the record)
     - ``runs/closure-12.rst``
   * - closure-12
     - ``opaleye_kf``
     - probe on the lane's tree-stage views through global routing, with and without the enable path copies of ``flow/pre_cts_top.tcl`` (same placement), and the copies' build through detailed routing (0 violations)
     - +2.47 with copies, -17.26 without (flow, global routing)
     - 
     - 
     - none (15.05%, 14.78%)
     - 0 (router, with copies)
     - not read
     - ``runs/closure-12.rst``
   * - closure-12
     - ``opaleye_kf``
     - built from an empty build folder on the closure-12 lane's views (``make top-views``): synthesis to detailed routing (0 violations) and final; first ECO pass with its full reroute (0 violations); second ECO pass, incremental route (0 violations), final and views
     - +0.40 (flow, global routing); +10.66 (flow, second ECO pass's view)
     - 
     - +14.04 (flow, second ECO pass's view)
     - none (14.94%)
     - 0
     - not read
     - ``runs/closure-12.rst``
   * - closure-12
     - ``opaleye_kf``
     - full sign-off run on the final database of the second ECO pass (``--record``): SIGNOFF FAIL, 26 passed; slack and electrical failed (setup at SS, 42 slew pins at SS), drc open on the M4.W.3 ``tool:`` row
     - -27.6 (sign-off, SS)
     - -0.21 (sign-off, SS)
     - +4.3 (sign-off, FF)
     - none
     - 658 (M4.W.3, nested register files)
     - not read
     - ``runs/closure-12.rst``
   * - closure-12
     - both
     - ``make -k signoff`` as one command on this run's build folder (commit a670051, every stage up to date): hand-off written, lane SIGNOFF PASS, top SIGNOFF OPEN (drc ``tool:`` row, slack and electrical rows), own checks: physical checks and flat timing fail
     - -32.5 (flat timing, SS)
     - -0.09 (flat timing, SS)
     - -3.3 (flat timing, FF, shift)
     - none
     - 658 (M4.W.3, nested register files)
     - not read
     - ``runs/closure-12.rst``
   * - closure-13
     - ``opaleye_kf``
     - third ECO pass probed on the closure-12 top's second (P3: repeaters by far loads; P3b: and repeaters on long wires of failing paths), sign-off's slack and electrical as probes
     - -25.3 (P3), -74.5 (P3b) (sign-off probe, SS)
     - 
     - +4.3 (sign-off probe, FF)
     - 
     - 0 (router)
     - not read
     - ``runs/closure-13.rst``
   * - closure-13
     - ``opaleye_kf``
     - built on the closure-12 lane's views (``make top-views``): enable path copies by detour (61 gates), three ECO passes, each route 0 violations; sign-off's slack and electrical as probes on the last two passes
     - +0.51 (flow, tree); -44.7 (second pass) and +12.6 (third pass) (sign-off probes, SS)
     - 
     - +8.0 (sign-off probe, FF)
     - none (15.03%)
     - 0
     - not read
     - ``runs/closure-13.rst``
   * - closure-13
     - ``opaleye_kf``
     - full sign-off run on the final database of the third ECO pass (``--record``, in the checkout's own folder with the top's build folder linked in): SIGNOFF OPEN, 28 passed; drc open on the M4.W.3 ``tool:`` row alone
     - +12.6 (sign-off, SS)
     - 0
     - +8.0 (sign-off, FF)
     - none
     - 658 (M4.W.3, nested register files)
     - not read
     - ``runs/closure-13.rst``
