Closure, second run
===================

This run took the lane's ECO through the fixes that the sign-off of run
closure-1 asked for, signed the lane off again, settled the top's global
routing on probes, and built the top on the final lane's views for the first
time at 55%. The lane's ECO ran at its fixed six threads (``make lane-views``,
flow of commit 66aff35), the top at eight (``make -o lane-views top-final``,
flow of commit bc2cf56 and later, named below). The probes and trials ran at
four threads in build folders of their own, on copies of the checkout and on
the placed and tree-stage top of run closure-1 with the lane's tree-stage
views.

Lane ECO
--------

``flow/eco.tcl`` gained three steps (commit 66aff35), each tried first in a
scratch session on the routed lane:

- Registers far from their clock net: a register whose clock pin lies more
  than 25 um from every other pin of its clock net, with more than 55 ps of
  clock slew at SS or newly hung on a net by the port-register step, moves
  beside its clock net's driver. It took the two ``mbist`` port registers (79
  and 65 um from the net that the port-register step hangs them on) and the
  slot-table register at the end of a 58 um leaf cluster (115.3 ps at SS).
- Nets that the slew repair leaves over the limit on the extracted view get a
  BUFx6f beside their driver. ``repair_design`` judges the wires it reads on
  their estimate, and left four routed nets at up to 0.452 ns (a 68 um net of
  an OA21x2 among them); all four were buffered.
- Hold is repaired to a 10 ps margin (was 2 ps): the flow's view read 2 ps
  where sign-off read -4.5 ps at FF.

The legalizer now locks only cells that kept both footprint and place, since
moved registers must find a site. The ECO buffered ``scan_in[2]`` and
``scan_in[4]`` (the procedure of commit 08df537, whose first run this is),
inserted 9 buffers for slew in repair and 4 at drivers, 44 for hold, and
routed 135 nets again: five passes (682, 24, 14, 0, 0 violations) in 32
minutes at 15.9 GB peak; the stage took 38.8 minutes.

Lane sign-off
-------------

``signoff run signoff/kf_lane.toml -j 6 --record`` on the ECO's database
(19.5 minutes; ``runs/signoff.csv``):

.. list-table::
   :header-rows: 1

   * - item
     - closure-1
     - closure-2
   * - setup (worst over modes, SS)
     - -26.7 ps, 4 endpoints
     - +14.9 ps
   * - hold (FF)
     - -4.5 ps, 1 endpoint
     - +0.1 ps
   * - clock slew at TT
     - 115.1 ps on 3 pins
     - within 60 ps
   * - port skew
     - within 58.8 ps
     - within 58.8 ps
   * - slew pins over 0.32 ns (SS / TT / FF)
     - 12 / 7 / 6, worst 0.452 ns
     - 6 / 1 / 1, worst 0.426 ns
   * - unbuffered ports
     - ``scan_in[2]``, ``scan_in[4]``
     - none
   * - static drop VDD / VSS
     - 0.693% / 0.725%
     - 0.693% / 0.725%
   * - power
     - 55.36 mW
     - 55.35 mW

Every other check passes (equiv, LVS, DRC, routing, grid, parasitics,
crossings, macros, gatesim 22 of 22, bench, coverage, mutants, size,
structure, exceptions, SDC). The verdict is SIGNOFF FAIL on the five pending
rows that no longer fail (now removed from ``signoff/pending``), the six slew
pins and the open drop. Hold at FF has 0.1 ps of margin where the flow's view
had 10 ps: the two views differ by about 10 ps at FF, which the next ECO's
margin has to cover.

The six slew pins: ``u_kalman/x0_q[4][20]`` SI at 0.426 ns, the first flop of
a scan chain far from its port, which the ECO's BUFx2 port buffer now drives
over that wire, and ``_191_/A`` at 0.370 ns, a net that ``repair_design``
buffered on its estimated wire. The ECO judges the nets it changed on
estimates, so the next ECO takes a stronger port buffer and a larger slew
margin; it was not rerun here, because any lane ECO makes the top's stages
stale, and the top was building on these views.

The drop map (``scripts/ir_picture.py``) puts the worst points at the two
west register files (r-z 0.693% / 0.725%, r-phi 0.636% / 0.638%) and their
clock buffers and tie cells (0.52%); the rest of the lane is below 0.45%.
The feed points over the register files are 1 um from them, so the drop is
in the path from the files' M4 rails through the macro grid's M5 straps to
the lane's M6 straps, which the next lane floorplan must strengthen.

``make scan-shift-lane`` on the ECO's netlist: 12 chains, 13,670 flops,
longest 1,140, every chain shifts (PASS).

Top global routing probes
-------------------------

``flow/grt_probe.tcl`` now routes with the stage's own settings and prints the
worst setup and hold paths with their clock paths (commit 202b710). On the
trunk-tree database of run closure-1:

.. list-table::
   :header-rows: 1

   * - probe
     - M4 / M5 reserve
     - M6 / M7 reserve
     - passes
     - overflow
     - wire (um)
     - setup / hold at global route
   * - closure-1
     - 10%
     - 10%
     - 10 (probe's own)
     - 170
     - 622,783
     - -113.2 / -311.4 ps
   * - stage settings
     - 10%
     - 10%
     - 30
     - 0
     - 666,198
     - -621.6 / -651.5 ps
   * - B
     - 10%
     - 0
     - 13
     - 0
     - 629,530
     - -156.0 / -260.4 ps

With a tenth of M6 and M7 in reserve, the router cleared the last overflow
only by detouring nets over its 30 passes: the stub banks' leaf clock net grew
from 47 to 149 fF, the ICG of the finder's entry-data clock drove 64 fF at
1.05 ns of slew, and a bank's clock buffer took 670 ps. A two-pass run of the
same database (``report_net`` before and after) shows the nets at their
placement length, on M6 and M7. M6 and M7 are 12% and 5% used, so their
reserve is taken off (commit bc2cf56): probe B then routes clean in 13 passes
with 1% more wire than the probe that kept 170 overflowing edges. Its worst
setup path is a lane's ``ret_valid`` into a return-entry gate enable through
an AO21x1 at 0.69 ns of slew, which the stage's repair after global routing
takes; its worst hold path is inside the return unit. A probe with 5% on M4 to
M7 was stopped at its 16th pass, still routing.

Top tree trials
---------------

A tree-stage trial with SLVT delay buffers at the subtree roots (BUFx4 SLVT,
23.3 ps at SS and 12.8 ps at FF, against 40.8 and 18.5 ps for RVT; Liberty
puts its SS-to-FF ratio nearer the lanes') gave 7,077 hold buffers against
5,895 with RVT, and hold -147.9 ps after repair at a stub bank's address pin.
The delay strings are not the main source of hold work: of the 3,300 hold
buffers named ``hold*`` in the RVT trunk's tree database, 1,070 lie on paths
inside the candidate path, 1,011 on the lanes' ``ret_`` outputs of lanes 1 and
3 into the return unit, 451 inside the return unit and 191 from the input
stage into the candidate path. The RVT buffers stay.

A second trial resized every clock gate of the top to ICGx4 before the tree
(a setting of a copy of ``flow/pre_cts_top.tcl``, not committed): 4,972 hold
buffers at the tree stage against 5,895, setup -109.7 ps against -53.7 ps
there, and -145.1 / -247.1 ps at global route against -156.0 / -260.4 ps
(probe B's settings). The worst hold path at global route is a lane's
``ret_data`` into a return-entry register at FF: the lane launches at 264 ps
(clock pin) plus 361 ps (its view), and the entry register's clock arrives at
865 ps, after 158 ps into the entry gate over a 68 fF net, two builder levels
of 99 and 100 ps over 63 and 40 fF nets, and 149 ps of slew at the register.
The return unit's entries lie along the east arm, and the builder's subtrees
below their gates span it with unbuffered wires of 200 to 400 um. The larger
gate alone does not cure that; the subtrees need buffers along their wires,
which is the next tree change of the top.

A third trial added ``-distance_between_buffers 50`` to the builder's
arguments on top of the ICGx4 gates: 4,971 hold buffers and -41.0 / -130.7 ps
at the tree stage, but -245.0 / -359.8 ps at global route. Its worst paths are
again return-unit clocks: an entry gate reached after 179.5 ps at SS and two
builder levels of 166 and 125 ps over 52 fF nets, and a NAND2x1 driving
36.5 fF at 0.42 ns of slew into the ungated group's path. The builder's
wire buffering acts on its own trunk, not on the subtrees of the gates, so
this setting is not taken. What the three trials share is the return unit's
placement: its entries for each lane lie along the east arm between the
junction, where the lanes' ``ret_`` pins are, and the east edge, where the
track outputs leave, so each entry's clock subtree spans up to a few hundred
microns. Keeping each lane's entries near that lane's junction corner (a
placement region) is the change that the next top floorplan has to try.

Top on the final lane views
---------------------------

``make -o lane-views top-final`` (commit bc2cf56, eight threads) built the top
from synthesis on the lane views of this run's ECO:

- Floorplan at 351.54 um, placed: ``make top-check`` passes (starting
  utilization 55.1%, placed 55.4%, SLVT 22.0%, bank rows west 2020 and east
  1313, 56 scan chains of at most 982 flops); the bump check of the floorplan
  stage passes (49 bumps, 901 lane feeds).
- Tree stage (6.5 minutes): trunk ends 376.1 to 382.7 ps at SS, the top's
  7,510 core registers 873.1 to 1,082.9 ps (mean 955.3 ps) against the lanes'
  registers at 967.2 ps, the port registers within 127.5 ps of the mean
  (limit 58.8 ps). 5,848 hold buffers; setup -56.1 ps and hold -139.0 ps after
  the stage's repair.
- Global routing: no overflow in 13 passes, 652,790 um. The repair after it
  fixed 108 slew violations (105 buffers in 69 nets) and then repaired hold
  from -437.1 ps (TNS -94.6 ns) with global-route parasitics, one hold pass at
  a time: after 2,940 passes and 110 minutes TNS was -12.8 ns, the worst
  endpoint unchanged, and the pace under 0.02 ns a minute. The stage was
  stopped there, so the top of this run has no routed database, and its
  sign-off did not run.

``make top-probe`` on the same tree database gives the paths behind that
hold: at SS the return unit's output gate (an ICGx1) drives 27 fF at 427 ps
of slew and takes 321.5 ps, and the root buffer of its subtree 169 ps more, so
the output registers are clocked about 500 ps after the registers that feed
them (-429.8 ps hold; setup -368.7 ps). The tree trials above showed the same
pattern at the return's entry gates.

Trial T: the top to GDS with a setup-only repair after global routing
---------------------------------------------------------------------

To get the top of this run to a final database within the run, the stage
database of its tree (the same ``4_cts.odb``) was taken to GDS in a build
folder of its own from a copy of commit ae7151c, whose only change wraps
``repair_timing`` after global routing to repair setup alone (the stage's
hold repair took about 2 s an endpoint). ORFS steps ``do-5_1_grt`` to
``do-gds`` at eight threads: global routing with no overflow, setup repair in
58 s, detailed routing to zero violations in 33.6 minutes (16,561, 5,088,
4,325, then 129, 92, 65, 64, 64 and 0), fill, final report and GDS. This is
a trial, not a stage of the flow, and its database is not in the main build
folder.

``signoff run signoff/opaleye_kf.toml --only
placement,size,structure,macros,grid,routing,lvs,parasitics,corners,slack,clocks,electrical,power,ir,crossings``
on it, and ``signoff run signoff/opaleye_kf.toml --only drc`` beside it (35
minutes; the deck ran on 260 of the die's 1,296 windows, with no marker in a
judged rule, where top-route-3 had 1,007):

.. list-table::
   :header-rows: 1

   * - check
     - trial T (55%, closure-2)
     - top-route-3 (51.3%)
   * - routing
     - passes (its pending row no longer fails)
     - 4 of 38 items, 9,913 router violations
   * - lvs
     - passes, no short
     - 84 shorts
   * - macros
     - lane abstract matches the lane's final views
     - 10 differences (tree-stage abstract)
   * - grid
     - 1,463 clock buffers with supply pins on no net
     - passed
   * - setup (SS)
     - -100.9 ps on 10 endpoints; output ``track_data[127]`` -170.2 ps
     - -316.2 ps on 500 endpoints
   * - hold
     - -423.3 ps SS, -311.3 ps FF (2,969 endpoints at FF)
     - -463.4 ps SS, -244.3 ps FF
   * - port skew (SS)
     - 377 ps, 197 of 371 port registers over
     - 232 ps, 280 over
   * - clock slew (TT)
     - 423.3 ps on 513 of 7,903 pins
     - 161.4 ps on 102 pins
   * - slew pins (SS)
     - 177, worst 0.696 ns
     - 516, worst 0.712 ns
   * - drc
     - passes (260 windows)
     - 1,007 markers in 14 rules
   * - ir
     - not counted: the floating clock buffers draw no current
     - 18.4% / 5.6% (old grid)
   * - power
     - 274.3 mW
     - 

Placement, size, structure, crossings, parasitics, corners and power pass.
The floating supply pins belong to every clock buffer that the tree builder,
``flow/pre_cts_top.tcl`` and ``flow/post_cts_top.tcl`` made: nothing at the top
called ``global_connect`` after the tree (the lane's ECO does, so the lane
passes). ``flow/post_cts_top.tcl`` now ends with it; that change is in no
built database yet. The timing and clock misses all lead to the return unit's
gates and subtrees described above.

``make physical-checks`` from the trial's checkout (lane of closure-2, top of
trial T): clock gating 99.91% of 62,535 flops, SLVT 2.12% of all instances
(18.91% at the top), utilization 54.4% / 56.6% for the lane and 55.1% / 60.7%
for the top (starting / final, both within their items), and FAIL on plain
channels: two bands with no logic in the upper spine between ``u_lane0`` and
``u_lane1``, the 2.4 um gap between the two candidate-store SRAMs (19.0 um
wide) and a 0.7 um sliver between the store column and the north die edge
(35.6 um wide), both over the 12 um of the specification.

Routability probe
-----------------

To judge the floorplan's routing apart from the timing repair, the same tree
database was globally and detailed routed in a scratch session with the
stage's settings and no repair between them (``detailed_route`` as the flow
calls it, six threads): no overflow, 652,790 um after global routing, and the
detailed router's passes left 16,025, 4,804, then 70, 46 and 46 violations,
and 0 after the last pass, in 31 minutes at 13.6 GB peak (548,968 vias; M6
96,284 um and M7 95,210 um of wire over the lanes). Run top-route-3 had left
9,913 violations after five passes on the old floorplan, 8,716 of them in one
square of the spine beside the lower candidate store; here the spine routes
clean. This database has no timing repair after global routing and was not
judged by sign-off.

.. image:: pictures/closure-2-top-route-probe.png

The routed probe (key from ``scripts/layout_picture.py``: candidate path
orange, return blue, top-level cells green, stub store purple, AXI red, input
stage light orange, counters light blue, SRAMs slate blue, lanes charcoal).
The return unit sits at the junction and again at the east end of the east
arm, where the track outputs leave.
