Top clock trunk
===============

The top's clock now leaves the clock port through a trunk that we place
ourselves, and the tree builder only makes the trees below it. The runs here
took the placed top of the last ``make top-place`` (353.70 um die, before the
re-floorplan) through the flow's tree step on a copy, with the lane views of
run lane-route-2. Figures are at SS and FF, read in a session of their own
from the tree-stage database with placement parasitics and clock wires on M5,
midway between early and late arrival as the port budgets take them, unless a
line says otherwise. Clock slew at TT, the routed tree and sign-off were not
run.

Structure
---------

``flow/pre_cts_top.tcl`` finds the lanes (the blocks whose clock pin is still
connected once ``pre_cts.tcl`` has taken the memories off), the junction (the
middle of the cross between the lanes' inner edges) and the root gates
(``OPALEYE_ROOT_GATES``) in the database, and builds:

* a feed from the ``clk`` port to the junction, at right angles to the port's
  edge, with a BUFx12f every 30 um and the first one at the port (6 buffers
  over 176.5 um here);
* a BUFx24 root at the junction, at (176.8, 176.6) um here;
* eight branches of five BUFx12f, all of the same length (the longest lane
  branch, 115.4 um here), each starting beside the root. Four end at the lane
  gates, placed on the nearest row beside each lane's clock pin. Three end at
  the stub, candidate-path and control gates and one at ``clock_ungated_root``,
  the root of the top's ungated registers. These four sit up or down the spine
  at the same branch length, on the side of their loads;
* below each unit root, one buffer per group of gates of like size (up to 16,
  64, 256, 1,024 and more registers behind the gate) and one per quarter of
  the die for the unit's own registers, all beside the unit's root, with one
  more buffer between a gate and its groups.

The trunk, the gates and the group buffers are FIRM, because the tree builder
otherwise moves each listed net's driver to the middle of its loads (it moved
the candidate-path gate from the trunk's end to (249.3, 164.4) um and then
buffered the trunk's last wire). ``clock_tree_synthesis`` gets ``-clk_nets``
with every group net, every lane gate's net and every gated net below them
(203 nets), so the trunk stays as placed. The builder balances no listed net
against another, so ``flow/post_cts_top.tcl`` does that afterwards, at the
roots only:

* the lanes' registers are taken at each lane's clock pin plus the clock tree
  path of the lane's view, midway between least and greatest (524.3 ps at SS,
  290.3 ps at FF), which gives 1,050.5 ps at SS and 576.8 ps at FF;
* within each unit, every group gets a string of BUFx4 at its root up to the
  latest group, and then the unit one string at its root up to the lanes,
  each count the nearest at SS and FF together. The scan lockup latches
  behind each lane gate get a string too, since a chain's last latch drives a
  ``scan_out`` port;
* every clock buffer is then kept from repair, and the SDC is read again,
  because the port budgets count from the mean.

The strings hold 172 BUFx4 (52 of them for the lockup latches), beside 48
trunk buffers (the ungated root among them) and 28 group and unit buffers.

Results
-------

The second full run of the tree step (``do-4_1_cts do-4_cts``, four
threads, 6 min 52 s, enable registers on the trunk), from its log and from a
session of its own on its database::

   pre_cts_top: trunk ends at slow, ps: 386.3 383.9 386.7 383.7 386.8 386.8 386.2 386.4
   pre_cts_top: trunk ends at fast, ps: 221.0 219.5 221.3 219.4 221.4 221.4 220.9 221.3
   post_cts_top: one BUFx4_ASAP7_75t_R adds 38.5 ps at SS and 10.7 ps at FF
   post_cts_top: 1547 clock buffers kept from repair
   [INFO RSZ-0046] Found 3543 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2844 hold buffers.

.. list-table::
   :header-rows: 1

   * - point
     - SS (ps)
     - FF (ps)
   * - trunk ends, late (4 lane gates, 3 unit gates, ungated root)
     - 383.8 to 386.9
     - 219.4 to 221.5
   * - lane clock pins, late
     - 563.8 to 570.4
     - 306.9 to 308.1
   * - lanes' registers (pins plus view)
     - 1,050.5
     - 576.8
   * - ungated unit, mean (2,878 registers)
     - 1,025.5
     -
   * - candidate-path unit, mean (4,146)
     - 1,057.7
     -
   * - stub unit, mean (432)
     - 1,033.7
     -
   * - ``core_clk`` registers other than the six enable registers
     - 949.9 to 1,121.9
     - 525 to 651.8
   * - ``core_clk`` mean (7,510)
     - 1,043.7
     - 590.5
   * - ``ctrl_clk`` registers, mean (393)
     - 949.9 to 975.9, 970.0
     - 640.9 to 664.1, 660.2
   * - port registers (the flow's list, 548 on ``core_clk``, 69 on
       ``ctrl_clk``), farthest from their clock's mean
     - 53.3 (``u_lane0_scan_lockup_10``)
     - 51.2 (``u_lane1_scan_lockup_10``)
   * - worst clock pin slew
     - 210 (``u_stub_store/read_buffer[1]``)
     - not read

SS histogram of the ``core_clk`` registers in 25 ps bins::

     6 350   128 950  1777 1000  2453 1025  2240 1050   568 1075   338 1100

The third full run (10 min 16 s) left the enable registers on the balanced
tree (``OPALEYE_TRUNK_ENABLE_REGISTERS = 0``, now the setting); its trunk ends
moved by less than 1 ps and its unit means by up to 21 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - top-route-3 (tree 3b)
     - enables on the trunk
     - enables balanced
   * - register spread at SS, without enable registers
     - 350 to 1,400 ps before its gate moves
     - 950 to 1,122 ps
     - 969 to 1,104 ps
   * - port-register skew, SS and FF
     - 232 ps at SS (sign-off)
     - 53.3, 51.2 ps (flow's list)
     - 64.1 (the lockups), 48.8 ps
   * - clock slew
     - 161 ps at TT (sign-off)
     - 210 ps at SS, TT not read
     - 208 ps at SS, TT not read
   * - setup WNS before, after repair
     - not recorded, -258 ps
     - -650.5, -411 ps (TNS -2.86 ns)
     - -298.1, -89.7 ps (TNS -0.30 ns)
   * - hold WNS before, after repair
     - -392, -462 ps
     - -671.7, -656 ps
     - -191.3, -149.3 ps (TNS -26.1 ns)
   * - hold buffers
     - 2,289
     - 2,844
     - 385, then the repair stopped (RSZ-0064)

Nearly every setup and hold miss left comes from the enable registers below.
Of the 2,222 hold buffers that the repair names ``hold*``, 578 drive other
hold buffers, 432 sit on scan inputs in the finder and the dispatcher, 209 on
the input ports' data, 173 on the finder's data and 40 on the candidate
store's.

Root gate enables
-----------------

With ``OPALEYE_TRUNK_ENABLE_REGISTERS = 1`` the six enable registers
(``lane_clock_on[3:0]``, ``stub_clock_on``, ``path_clock_on``) are clocked
from their gate's trunk net at 384 to 387 ps and placed beside it. The control
clock's divider stays on the balanced tree, because its gate's enable has an
OR in front and the divider also drives ``ctrl_phase``. The path into an
enable register then loses the whole insertion below the trunk, 657 ps at SS
(1,043.7 less 386.8). The plan asks for one gate level there, but the wake
logic in this RTL is deep: ``lane_clock_on[0]`` is reached from
``u_cand_path/u_dispatch/event_read_pointer`` through 14 cells (five of them
placement buffers) and about 1,000 ps at SS, and misses setup by 651 ps
before repair and 411 ps after; ``stub_clock_on`` misses by 434 ps and
``path_clock_on`` by 344 ps before repair. The scan chains also hop from three
enable registers into ``u_return/occupancy`` a whole insertion later, the
three worst hold paths (-656, -576 and -540 ps at SS), which the repair left.

With ``OPALEYE_TRUNK_ENABLE_REGISTERS = 0`` the registers stay on the balanced
tree at 1,066 to 1,117 ps (late arrival at SS), and the short path from each to its gate loses the
insertion instead, which it can afford. The worst setup paths are then the
return unit's fine gate enables (-89.7 ps at ``u_return/u_out_gate`` after
repair), and the scan hops out of the enable registers are gone. The trunk
placement needs each wake term (``lane_busy``, ``return_pending``,
``path_busy``, the input stage's wake) registered in its own unit first.

What did not work
-----------------

* Leaving the gates and root buffers free: the builder moved them, see above.
* Delay strings on a gate's own output net: that net also runs through module
  ports, and the same session timed the strings 33 to 173 ps short of a new
  session. Each gate now drives one buffer of its own with the strings behind
  it, and the two sessions agree within 4 ps on the mean.
* Repair without keeping the clock buffers (the first full run): setup
  repair swapped 367 cells to faster flavours, the trunk and strings among
  them, which took the top's registers 170 ps earlier than the lanes and left
  532 of 548 port registers outside 58.8 ps at SS.
* The ungated unit's own 52 registers on one tree left 15 of them on a leaf
  90 um away (183 ps of slew). They are now split by quarter.

Open
----

* The enable registers' wake logic (above).
* Clock slew: 210 ps at SS on the small register groups of the stub unit,
  against 60 ps at TT. Groups of one or two registers far from the unit root
  need a leaf buffer beside them, or should join a nearby group.
* Hold: with the enables on the trunk the repair took 2,844 buffers, more
  than run top-route-3's, mostly on scan hops within the finder and on the
  input ports, and with them balanced it stopped after 385 with 26.1 ns of
  hold TNS left (worst -149 ps, the scan input of
  ``u_mbist/u_start_sync/stage1``). The groups still spread 70 ps at FF, and
  a string's delay grows less from FF to SS than a tree's, so one count
  cannot match both corners.
* In the balanced run the lockup latches sit 64 ps after the mean at SS,
  because the enable registers no longer pull the mean down.
* The control clock's registers sit 74 ps before the core clock's at SS and
  70 ps after them at FF.
* The trunk adds 387 ps at SS to every register. It is common to every path
  and the port budgets count from the mean, but it is insertion that the
  lanes' own 524 ps would not need.
* The new floorplan was not tried. Nothing in the scripts takes a coordinate
  from this one, but the unit gates assume the spine runs north and south.
