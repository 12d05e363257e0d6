Closure, third run
==================

This run tried to keep the return unit together at the top with a placement
region, took the stronger clock gates into the top's flow, connected the
top's clock buffers to the supplies, gave the top a scripted ECO stage, and
ran the lane's ECO again with the margins that the sign-off of run closure-2
asked for. Trials ran at four threads in build folders of their own, from
copies of the checkout, on the synthesized and placed top of run closure-2
with the lane views of closure-2.

Top placement region for the return unit
----------------------------------------

The return unit's cells were spread along the whole east arm in run
closure-2: the 120 registers of each entry of lanes 1 and 3 lay between x =
173 and 349 um, and the held and output registers between 181 and 341 um,
while the entries of lanes 0 and 2 kept to 30 um beside the junction. Global
placement honours a region only through a group (``dbGroup``), and then as a
fence that keeps every other cell out. The trial script
(``place_regions_top.tcl``, not committed) put the unit, all but its output
register and gate, in a region across the junction before global placement
and took the region away after it.

.. list-table::
   :header-rows: 1

   * - trial
     - region
     - HPWL after placement
     - hold buffers at the tree stage
     - setup / hold after the tree stage's repair
     - overflow at global route
   * - closure-2 stage
     - none
     - 348.9 mm
     - 5,848
     - -56.1 / -139.0 ps
     - none after 13 passes
   * - R (ICGx1)
     - arm from bank halo to bank halo, spine 5 um above and below (1,997 um2, density 0.56)
     - 409.4 mm
     - 3,588
     - -35.0 / -144.7 ps
     - not run to the end
   * - R4 (ICGx4)
     - as R
     - 409.4 mm
     - 3,308
     - -3.2 / -144.9 ps
     - 10,769 after 10 passes, 8,006 after 20
   * - R5 (ICGx4)
     - as R, spine 12 um (2,363 um2, density 0.48)
     - global placement diverged (GPL-0305)
     -
     -
     -
   * - R7 (ICGx4)
     - east arm to the last bank, spine 5 um (2,364 um2, density 0.48)
     - 374.5 mm
     - 3,463
     - -15.2 / -144.2 ps
     - 10,379 after 10 passes
   * - N4 (ICGx4)
     - none
     - 348.9 mm (placement of closure-2)
     - 5,457
     - -54.4 / -109.3 ps
     - none after 14 passes

With the region the return's clock trees were compact (each entry within 45
um) and the tree stage needed 40% fewer hold buffers, but every region
congested the junction and the start of the east arm: in R7 the overflowing
edges lie between x = 180 and 240 um, and 33,100 of their net entries belong
to the return unit. The fence also shuts the other units' cells out of the
junction, the dispatcher's and the bank collars' among them. No region is
kept; the three trials are the record of the attempt.

Tree of the return's gated nets
-------------------------------

The probe of N4 (global routing with no overflow, 652,947 um) shows where
the top's hold and clock slew come from. Its worst hold path at FF is
``u_lane1/ret_data[108]`` into an entry register of lane 1, -298.2 ps: the
register's clock arrives 155.5 ps after its leaf buffer at 467 ps of slew.
The builder's H-tree for that entry's 120 registers (``CTS-0027``) divides
the sinks' bounding box, 175 to 347 um, into halves of equal sink counts. A
few registers of the entry lie at the east end, so the right half takes
registers from the junction, and eight of its leaf buffers sit in the bank
gap at x = 280 um driving registers at x = 175 to 212 um. The builder made
no leaf clusters for these nets ("Leaf buffers 0"). A tree of the gated nets
that follows the registers' clusters, rather than halves of the bounding box,
is the next clock change of the top; it was not made in this run.

Stronger clock gates and supplies
---------------------------------

Every clock gate of the top is now an ICGx4 (181 gates, ``flow/pre_cts_top.tcl``).
In N4 against the closure-2 stage it saves 391 hold buffers at the tree stage
and takes the worst hold after the stage's repair from -139.0 to -109.3 ps.

``flow/post_cts_top.tcl`` connected the clock buffers to the supplies at its
end since closure-2, but no stage had run it. Its first run (trial R) failed:
``global_connect`` skips cells marked do-not-touch (``ODB-0383`` on every
kept clock buffer), and the repair after it stopped on ``EST-0104``
(inconsistent parasitics). The connection now comes before the marks, and
the parasitics are estimated again after it.

Lane ECO
--------

The sign-off of run closure-2 left six slew pins at SS behind the ECO's BUFx2
port buffer and a net that the ECO's slew repair had buffered on its estimated
wire, and hold at FF with 0.1 ps to spare where the flow's view had 10 ps.
``flow/eco.tcl`` now buffers ports with a BUFx4f, repairs slew with a 30%
margin (was 10%) and capacitance with 20%, and repairs hold to 20 ps.

Its first run (``make -o lane-final lane-views``, six threads) found 72 slew
violations (25 cells resized, 50 buffers), no setup violation, and 1,885
endpoints under the 20 ps hold margin, which took 1,721 hold buffers: 3,603
nets to route again. The detailed router stopped twice on a scan flop's
``SI`` pin with no access point (``DRT-1231``), and the ECO's retry routed
all changed nets again each time; the third attempt ended its 64 passes with
153 violations left (111.9 minutes in all). Every hold buffer was an
HB4xp67, a cell that the flow keeps out of synthesis and placement: the ECO's
session had never been told the flow's unusable cells. ``flow/eco.tcl`` now
sets them, and the lane's ECO was run again.

The second run (``flow/eco.tcl`` of commit a00f9bd, six threads, 151.4
minutes) took 79 buffers for slew and 1,818 BUFx2 hold buffers (3,729 nets to
route again). The router again stopped on pins with no access point, three
times (``u_kalman/p11_q[8][4]`` D, then the two ``SI`` pins of the first
run), and its fourth attempt ended its 64 passes with 719 violations. The
lane's database in the build folder is this one; it was not judged by
sign-off. Both runs show that a hold repair of about 1,800 buffers is more
than the ECO's reroute can take in the lane: the retry after ``DRT-1231``
routes every changed net again, and the violations left grow with each
attempt. The 20 ps margin is the cause of the size; the lane's ECO of run
closure-2 (44 hold buffers at 10 ps) routed clean. The next lane ECO needs a
margin between the two, taken on the extracted view of the lane's own
final stage, and a retry that reroutes only the net with no access point.

Top stage run on the first ECO's lane views
-------------------------------------------

``make -o lane-views top-route FLOW_CORES=5`` (commit a00f9bd, the lane views
of the first lane ECO above) built the top through detailed routing as a test
of the stages: the tree stage connected its buffers to the supplies without
error (181 gates resized to ICGx4, 5,996 hold buffers, port registers within
76.5 ps of their mean at SS), global routing with its setup-only repair took
8.1 minutes, and detailed routing ended with zero violations in 64.5 minutes.
The final stage and the ECO were not run on it, and the database rests on
lane views that are no longer the lane's, so it was not judged.

Top ECO trials
--------------

``flow/eco.tcl`` was run on the routed top of trial T (run closure-2) in a
scratch build folder. It stopped first on a clock net, whose driver-side
buffer would have rewired a do-not-touch memory clock buffer (``ODB-0370``);
clock nets are now left to the tree. Its legalization then failed on hold
buffers that the repair had put over the first east bank (``DPL-0036``). With
the flow's unusable cells set, the hold repair reached -191.4 ps from -478.3
ps at the cost of about 13,000 BUFx2 hold buffers (a census of the added
cells; the repair's own message counts 345 insertion points), and the
legalizer with every cell free moved enough cells to raise HPWL by 11%, which
left 23,485 nets to route again. That trial was stopped. Hold at the top is
set by the tree below the return's gates, and buffers cannot repair it at a
reasonable cost; the ECO's hold repair at the top needs a bound, and the tree
needs the change described above.

Not done
--------

The top on the final lane views, its final stage, its ECO and its sign-off;
the lane's sign-off on either ECO; hand-off views, power table and drop maps
of this run; ``make signoff`` from a clean clone; the lane grid change for its
drop; the lane port budgets.
