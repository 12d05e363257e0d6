Top routing, third run
======================

The third routing run of the top keeps the floorplan of run top-route-2 (51.3%,
353.70 um square, M4 to M7 derated by 10% in global routing) and changes the
clock tree stage. It ran on a machine with an empty build folder, so both
levels were rebuilt from the committed files. The top was placed and routed on
the views of the lane's tree database (``make lane-views-cts``, run
lane-route-2), with ``make -o lane-views top-place``, ``top-grt`` and
``top-route`` at six threads and ``LANE_VIEWS`` pointing at those views, while
the lane was routed; its final stage merged the GDS of the routed lane.
Figures are the flow's own, both corners loaded, in the implementation mode;
areas are standard cells and taps from the databases.

Placement
---------

Placement gave 41,825 instances and 5,784 um2 (top-route-2: 42,009 and
5,807 um2).

Clock tree
----------

First tree (3a). The builder's own buffers on the trunk and BUFx8 at the leaf
clusters, and the port registers moved within their own subtrees toward the
mean clock arrival (``flow/post_cts.tcl``). The registers' clock arrivals, read
in a session of their own on the same tree before repair (late arrivals at the
slow corner, 7,917 registers, in 50 ps bins)::

      4 450    245 900    687 950    803 1000  1669 1050   800 1100
    287 1150   322 1200   914 1250  1412 1300   341 1350   198 1400
    231 1450     4 1500

The free registers sat level with the lanes' own (lane clock pins at 468 to
487 ps, plus 518 to 693 ps inside the lane by its view), and the registers
behind the gates of the input ports, the return and the stub store 250 to
350 ps later: the builder balances a gate's input with the registers, so each
gate adds its own subtree. Moving port registers inside their subtrees could
not reach earlier than their gate: 557 of 617 port registers stayed more than
3% of the period from the mean. Repair ended at setup -349 ps and hold
-463 ps at the candidate port's input registers after 6,369 hold buffers, and
the run was stopped there.

Second tree (3b, the one routed). Each gate whose registers lie on average
more than 3% of the period from the mean now moves its clock input to the net
of its own parent subtree whose driver comes nearest the arrival that would put
them on the mean (three passes, root gates first, the lanes' and the control
clock's gates kept). In a trial session of an earlier form of the script (two
passes, with the lanes' gates moved too, which took the lanes' clock pins 40 to
100 ps earlier and is why they are now kept) the arrivals fell to::

      1 350      3 400      1 1000    61 1050  2844 1100  3764 1150
    318 1200   773 1250   132 1300    16 1350     4 1400

In the flow 124, 59 and 53 gates moved in the three passes, and 145 port
registers stayed outside 3% (against 557). Repair gave setup -258 ps (TNS
-8.8 ns) and hold -461.8 ps after 2,289 hold buffers. The worst hold path is a
scan hop in the return unit, from ``u_return/occupancy[1][0]`` clocked at
742 ps to ``u_return/write_pointer[1][0]`` at 1,328 ps (slow corner, early):
the builder's subtree of free registers runs through a chain of 29 BUFx24
delay buffers, and another leaf net of the same tree reaches the return unit
300 ps sooner. The database held 47,330 instances (6,793 um2).

A third tree (3c, a trial session only, not routed) also moved leaf buffers,
the buffers that drive registers, in the same way. 6,868 of the 7,917
registers then lay between 1,100 and 1,200 ps, and hold before repair was
-235 ps (at a candidate store's write data) against -392 ps for 3b, but setup
before repair fell to -545 ps, on gate enables that lose the time their gate
moved up. It is the starting point of the next run.

Global routing
--------------

Ten passes against overflow kept 6,699 edges over (M5 3,101, M3 2,164,
M7 1,079, M4 192, M2 86, M6 77), with 689,249 um of wire, nearly all of it in
the middle of the die (x 140 to 220 um, y 100 to 200 um), where the arms meet
the spine and the finder sits: the vertical layers there carry the spine's
north-south wiring and the arms' crossing. Top-route-2 kept 5,691.

Detailed routing
----------------

Detailed routing ran its five passes in 84 minutes on six threads (7.3 GB)::

   [INFO DRT-0199]   Number of violations = 39272.
   [INFO DRT-0199]   Number of violations = 19492.
   [INFO DRT-0199]   Number of violations = 18233.
   [INFO DRT-0199]   Number of violations = 11936.
   [INFO DRT-0199]   Number of violations = 10531.
   [INFO DRT-0199]   Number of violations = 9913.

The 9,913 left are end-of-line keep-outs (4,062), shorts (3,035), metal spacing
(933), end-of-line spacing (900), cut spacing (820) and cut shorts (149), and
8,716 of them lie in one 40 um square (x 160 to 200 um, y 120 to 160 um): the
spine beside the lower candidate store, where the store's SRAM takes 17 of the
spine's 38 um and the finder's 6,700 cells in that part of the die have the
21 um left. Signal wire is 587,477 um (M2 79 mm, M3 158 mm, M4 93 mm, M5 113 mm,
M6 69 mm, M7 76 mm). Top-route-2 left 5,537 after the same five passes, on a
tree with more hold buffers but smaller ones.

Final stage and sign-off run
----------------------------

The final stage (``make -o top-route top-final``, with the lane's views and
GDS of run lane-route-2) took 4 minutes. ``signoff run signoff/opaleye_kf.toml
-j 9 --record`` took 53 minutes, the DRC deck most of it, and ended in
SIGNOFF FAIL with 18 checks passed: lock, placement, grid, size, design,
structure, equiv, crossings, corners, bench, gatesim (22 of 22, so MBIST and
the idle rule hold on the top's final netlist), constrained, exceptions, sdc,
coverage, mutants, rtl and goals. Its figures are in ``runs/signoff.csv``
(power 56.3 mW for the top's own cells and memories, wire 587,480 um). The
misses, each in ``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - check
     - figure
   * - routing
     - 4 of 38 items, the router's 9,913 violations
   * - lvs
     - 84 shorts, VDD to VSS among them, from the unfinished routing
   * - drc
     - 1,007 markers in 14 rules in 260 of 1,296 windows, nearly all beside the lower candidate store
   * - slack
     - setup -316.2 ps at SS (500 of 17,650 endpoints, TNS -28.8 ns), -43.1 ps at TT; hold -463.4 ps at SS, -315.3 ps at TT, -244.3 ps at FF
   * - electrical
     - 516 pins over the slew limit at SS, worst the stub gate's enable at 0.712 ns
   * - clocks
     - port skew 232 ps at SS against 58.8 ps (280 of 371 port registers); clock slew 161.4 ps at TT against 60 ps (102 of 7,903 pins)
   * - macros
     - the lane's abstract differs in 10 places from the one the top was built with (the tree-stage abstract)
   * - ir
     - error: the bump feed points were placed for the 351.54 um die and lay on no wire
   * - levels
     - the lane's own run is not a PASS
   * - parasitics, power
     - failed only on their pending rows from top-route-2, which no longer fail and are removed

With the feed points moved onto this die's straps (``scripts/bumps.py``),
``signoff run --only ir`` (out folder of its own) read 18.4% static drop on
VDD (129 mV at ``u_lane2``) and 5.6% on VSS (39 mV at ``u_lane1``) against
1.9%. Every VDD node of the grid sits 60 mV or more below the supply: a VDD
bump lands on a 1.6 um M9 strap 25 um from the nearest M8 VDD strap, about
6 ohm at M9's 0.4 ohm a square, while a VSS bump lands on its M8 strap
directly.

Flat timing
-----------

``make flat-timing`` timed both final netlists together, each lane copy with
the lane's own parasitics (lane of lane-route-2), slack in ps::

   mode   corner  setup WNS  setup TNS  hold WNS  hold TNS   into lanes setup  into lanes hold  out of lanes setup  out of lanes hold
   func   SS      -261.9     -27495.8   -463.4    -170092.3  -154.4            77.7             209.1               -165.9
   func   FF      172.2      0.0        -244.3    -125551.4  297.9             63.3             439.8               -116.1
   shift  SS      364.3      0.0        -463.4    -133730.6  5045.3            269.0            4867.8              -165.9
   shift  FF      556.1      0.0        -244.3    -113318.2  5436.5            134.9            4851.8              -116.1
   mbist  SS      -261.9     -27495.8   -463.4    -170092.3  -154.4            77.7             209.1               -165.9
   mbist  FF      172.2      0.0        -244.3    -125551.4  297.9             63.3             439.8               -116.1

Next run
--------

* The candidate store beside the finder: most routing, DRC and LVS misses lie
  in one 40 um square of the spine where the store's SRAM leaves 21 um.
* The tree: leaf buffers moved like gates (trial 3c) and a gate's enable
  register moved with its gate; the early start on the tree-stage views cost
  the macros check, so the top is rebuilt on the routed lane's views.
* The top grid: M8 and M9 straps several times wider under the bumps.
