Lane routing, second run
========================

The second routing run rebuilt the lane from an empty build folder on a new
machine, with the flow changes that the sign-off run of lane-route-1 called
for: synthesis with the arrays mapped to registers (``flow/synth_arrays.tcl``),
a buffer on every scan output, scan chains that keep to one clock net at a
time, M5 straps of the register files' own, and M2 and M3 derated in global
routing. It ran through ``make lane-views`` at ``FLOW_CORES=8``; the ECO stage
ran at its fixed six threads. Figures are the flow's own, both corners loaded,
in the implementation mode; areas are standard cells and taps from the
databases.

Synthesis and placement
-----------------------

Synthesis took 4.3 minutes, placement 85,842 instances and 12,545 um2
(lane-route-1: 86,038 and 12,548).

Clock tree
----------

A first tree on chains stitched by place alone took 12,571 hold buffers, most
of them on scan inputs, where a chain hopped between gated trees, and stopped
at -16.8 ps. With ``OPALEYE_SCAN_BY_CLOCK`` the chains keep to one clock net
at a time (12 chains, longest 1,137), and the tree stage ended at setup
+1.95 ps and hold +15.0 ps with 2,723 hold buffers (90,908 instances,
13,534 um2).

Global routing
--------------

With half of M2 and two fifths of M3 kept in reserve
(``flow/pre_global_route_lane.tcl``), global routing had no overflow and used
M2 51%, M3 46%, M4 24% and M5 8% of their derated capacity (lane-route-1: 41%,
37%, 14% and 3% of a larger M2 and M3 capacity), with 548,078 um of wire.
Repair after it ended at setup +0.96 ps and hold +15.0 ps with 411 more hold
buffers (91,340 instances, 13,567 um2).

Power grid
----------

Over each register file the macro grid lays M5 straps of its own at 1.08 um
(eight of each supply over a 64 x 64 file, with 166 to 200 vias to its rails
and to M6 on each supply), where the lane's own straps, 5.4 um apart, met each
M4 rail once or twice.

Detailed routing
----------------

Detailed routing took 1 hour 41 minutes on eight threads (peak 29.6 GB),
against 2 hours 36 minutes in lane-route-1, and ended with no violation after
its seventh pass::

   [INFO DRT-0199]   Number of violations = 19067.
   [INFO DRT-0199]   Number of violations = 1841.
   [INFO DRT-0199]   Number of violations = 945.
   [INFO DRT-0199]   Number of violations = 35.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 0.

Signal wire is 400,949 um (M2 101 mm, M3 180 mm, M4 96 mm, M5 24 mm; lane-route-1:
383 mm with M2 118 mm and M5 10 mm). The final stage (fill, parasitics, final
report and GDS) took 5.7 minutes.

After the final stage, ``flow/post_cts.tcl`` gained the top's gate and
port-register moves, whose variables the lane does not set, so the lane's tree
stage is unchanged by them; the stamps of the tree, global-routing, routing and
final stages were recorded again by hand (``flow/stage.py record``, lines of
0.0 minutes in ``stages.log``) rather than rebuilding the lane.

ECO
---

The scripted ECO (``make lane-eco``, ``flow/eco.tcl``) read the routed
database with the final stage's parasitics. Before any edit it read setup
-8.9 ps and hold -4.3 ps, the sign-off figures below. Its setup repair stopped
three times on ``RSZ-0074``: taking a buffer out joins two nets, whose tree is
built from the incremental global routes, and these held a route to 2 of the
joined net's 40 pins; routing every net globally first did not help. Without
buffer removal the repair met the 10 ps margin with 4 resized cells and two pin
swaps, and hold repair took 5 cells::

       final |       0 |       4 |        0 |      0 |     2 |    +0.0% |   12.389 |        0.0 |        0.0 |      0 | u_feed/variance_q3\[7\]$_DFF_P_/D
   worst slack max 12.39
   worst slack min 2.96
   eco: 14 nets to route again, 5 cells added

53 port registers of the union sit about 70 ps before the mean of the port
registers (509 ps against 578 ps); the ECO moves only late ones, up their own
branch, so these stayed. Its detailed routing was then killed by the kernel
for want of memory (exit 137, 18 GB resident) 2.5 minutes into its first pass,
beside the top's sign-off run. The ECO is therefore not the lane's final stage
in this run: the views, the top and the sign-off run below use the lane of the
final stage.

Sign-off run
------------

``signoff run signoff/kf_lane.toml -j 7 --record`` on the final stage took
32 minutes and ended in SIGNOFF FAIL with 21 checks passed, among them lvs,
drc (55 of 272 windows), routing, grid, parasitics, crossings, equiv, gatesim
(22 of 22), bench, coverage, mutants and power (58.5 mW). Its figures are in
``runs/signoff.csv``. Against lane-route-1, rtl passes (the synthesis fix),
the electrical check passes (the scan-output buffers and no slew over the
limit), the static drop fell from 1.43% to 0.66%, and setup from -36.9 to
-8.9 ps. The misses, each in ``signoff/pending``::

   FAIL  slack     setup/func/SS, setup/mbist/SS: -8.9 ps, 14 of 27,528 endpoints
                   hold/func/FF, hold/shift/FF, hold/mbist/FF: -4.3 ps, 4 endpoints
   FAIL  clocks    slew/*/TT: 85.9 ps (at most 60), 4 of 13,637 clock pins in the slot table
                   port_skew/func/SS: 63.7 ps (at most 58.8), mbist_fail at 589.9 ps, mean 526.2 ps
   OPEN  ir        drop/VDD 0.658%, drop/VSS 0.629% (at most 0.5), at macro_clkbuf_3 beside the r-z file
   OPEN  size      80,040 cells (at most 78,000)

The rtl and electrical checks failed only on their pending rows, which no
longer fail and are removed.

Next run
--------

The ECO routes after the top's sign-off has released its memory, and the
lane's views then come from it (the views rule takes the variant). It should
also move early port registers later, by a buffer on their leaf, and the
register files' clock buffers, which now carry the worst drop, want a place
away from the files' supply pins.
