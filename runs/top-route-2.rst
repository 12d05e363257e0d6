Top routing, second run
=======================

The second routing run of the top starts from the floorplan of
``runs/top-floorplan-trials.rst`` (sized at 51%, M4 to M7 derated by 10% in
global routing) on the views of the routed lane of run lane-route-1. It ran
through the make targets (``make -o lane-views top-final``, eight threads),
with the lane's own stages held back, since the flow changes of this run
(scan outputs, synthesis of arrays, tree hooks) would otherwise rebuild the
lane. Figures are the flow's own, both corners loaded, in the implementation
mode; areas are standard cells and taps from the databases.

Placement
---------

The floorplan gave a die of 353.70 um square with a 38.34 um spine and 27.00 um
arms. Placement gave 42,009 instances and 5,807 um2.

Clock tree, first attempt (2a)
------------------------------

The first tree used the builder's own buffers, as in run top-route-1, with two
changes in ``flow/post_cts.tcl``. The six root gate enable registers moved to
earlier nets of the ungated tree, each by half the difference between the slack
of its input and that of its enable::

   post_cts: u_clock/lane_clock_on[3]$_DFF_P_ from 1252 ps to ... at 1085 ps (slack in 109, out -227)
   post_cts: u_clock/path_clock_on$_DFF_P_ from 1255 ps to delaynet_369_core_clk at 994 ps (slack in 362, out -160)

A candidate store's clock buffer at first hung on the root net of its gated
tree, which passed nearest, and the store's address then missed setup by
230 ps. Memory clock buffers now take the nearest leaf net of their tree.
After repair, setup was -105 ps on 8 endpoints (TNS -0.58 ns), against -159 ps
on 116 endpoints (TNS -18.6 ns) in run top-route-1, and hold -293 ps after
1,877 buffers, on input ports whose registers sit 140 ps after the tree's mean
arrival at the fast corner. The database held 51,441 instances (7,153 um2).

Global routing did not converge again. After 25 passes 39,541 edges were over,
almost all of them vertical in one 20 um square of the spine beside the lower
candidate store. There the finder's pair gates and their mask registers sit
together, and the builder gave every small subtree BUFx24 buffers (119 of them
and 63 gates in a 12 x 14 um window, 94% filled), one cell taking 223 wires
against 30 tracks.

Clock tree, second attempt (2b)
-------------------------------

The tree was built again from BUFx4, BUFx8 and BUFx12f, without the spacing rule
on the root nets, which the router had been taking off net by net, a round of
passes each. Overflow after five passes fell to 7,088 and after ten to 5,714,
spread along the spine. Timing paid for it: with the smaller buffers the
branches spread further apart, and repair left setup at -369 ps (TNS
-32.1 ns, 508 endpoints, worst ``scan_out[52]``) and hold at -539 ps after
6,456 hold buffers. The database held 51,119 instances (6,728 um2).

Routing
-------

Global routing ran ten passes against overflow and kept 5,691 edges over
(M5 2,454, M3 1,389, M7 808, M4 638, M6 214, M2 188), with 720,722 um of wire in
47,555 nets, without the repair that follows it in the flow. The flow's
incremental passes after the main one do not take ``-allow_congestion``, so the
stage first stopped on that overflow (GRT-0116); ``flow/pre_global_route_top.tcl``
now adds it to them. Detailed routing ran its passes 0 to 5 in 94 minutes on
eight threads::

   [INFO DRT-0199]   Number of violations = 34133.
   [INFO DRT-0199]   Number of violations = 13695.
   [INFO DRT-0199]   Number of violations = 11403.
   [INFO DRT-0199]   Number of violations = 6825.
   [INFO DRT-0199]   Number of violations = 6071.
   [INFO DRT-0199]   Number of violations = 5537.

The 5,537 left are end-of-line keep-outs (2,243), shorts (1,770), metal spacing
(500), end-of-line spacing (499), cut spacing (454) and cut shorts (65). The
routing stops with these violations on purpose, so that the whole
sign-off run can be made on a routed top and every miss be known.

Sign-off run
------------

``signoff run signoff/opaleye_kf.toml -j 11 --record`` ran whole on this top,
with the lane's views and GDS of run lane-route-1. It passed lock, placement,
grid, size, design, equiv, corners, macros, bench, gatesim (22 of 22, so MBIST
and the idle rule hold on the top's final netlist), exceptions, constrained,
sdc, coverage, mutants and rtl, and failed:

.. list-table::
   :header-rows: 1

   * - check
     - figure
   * - structure
     - 48 lockup latches, 4 fixed AXI response bits and 22 unread AXI input bits not listed; now listed with reasons, ``--only structure`` passes
   * - crossings
     - the scan inputs into the lanes unlisted in func and mbist; now listed as static, ``--only crossings`` passes
   * - parasitics, power, ir
     - 16 scan-output buffer nets without parasitics, whose bracketed names the two writers escape differently, so power and IR could not read the SPEF
   * - electrical
     - 327 pins over the 0.32 ns slew limit at SS, worst 0.857 ns
   * - slack
     - setup -369.8 ps at SS on 737 of 17,650 endpoints; hold -385.9 ps at SS, -186.9 ps at FF
   * - clocks
     - port skew 251 ps against 58.8 ps; clock slew 185.8 ps against 60 ps at TT
   * - routing
     - 4 of 38 items, the router's violations
   * - lvs
     - 72 shorts, VDD to VSS among them

The DRC deck was still running in its windows when the session closed, so the
run has no DRC figure. ``make flat-timing`` on both final netlists gave the
same setup (-369.8 ps) and a worse hold (-440.8 ps at SS, -215.6 ps at FF);
``make physical-checks`` and ``make scan-shift-top`` passed on the routed top.

Next run
--------

The tree needs buffers between the two choices: the platform's on the trunk
and small ones on the gated subtrees, or the finder's pair gates spread apart
before the tree is built. Hold at the input ports needs the west input
registers nearer the tree's mean arrival.
