Top grid, first check
=====================

The top's grid was rebuilt for the plan's bump landing rule and checked for
static drop on a placed top of the 351.54 um outline, before any routing. The
last sign-off run of the top (top-route-3) read 18.4% on VDD and 5.6% on VSS
against the top's 1.9%, because each VDD bump sat on a 1.6 um M9 strap 25 um
from the nearest M8 strap of its net.

Method
------

The floorplan script was run with the top sized at 55%, which gives the
351.54 um die with a 1.08 um core margin, on the synthesized top of run
top-route-3 and the lane views of run lane-route-2. The flow then ran its
floorplan and placement stages (four threads) with the new
``flow/pdn_top.tcl``, so that every cell sits on a row and meets the rails.
``scripts/bumps.py`` wrote the bump feed points and the lane feed points for
that die, and ``scripts/bumps.py --check --self-test`` passed on the floorplan
database: every bump's feed points lie on M9 straps of its net, each of those
straps meets an M8 strap of its net under the pad, and every lane feed of all
four copies has an M6-M7 via of its net. The planted faults were caught (a
VDD bump fed as VSS, and lane feeds a quarter pitch off the M7 straps), and the
bump file of the previous commit failed the check with 50 faults.

``analyze_power_grid`` then ran in OpenROAD on the placed database, one run a
rail, with:

- the layer resistances of sign-off's extraction: 1.268, 0.832, 0.654, 0.487,
  0.463 and 0.38 ohm per square on M1 to M6, 0.401 on M7 to M9, and 17.2,
  11.8, 8.2 and 6.3 ohm a cut on V1 to V3, V4 and V5, V6 and V7, and V8;
- the bump feed points as the nets' only pins, each a square of the strap's
  width, with the M9 straps turned into plain wires;
- the power table of the top-route-3 sign-off run, by instance name. Only
  4.8 mW of the top's 14.2 mW of standard cells matched, because the clock
  tree, repair and hold buffers do not exist before the tree, so the rest was
  spread over all standard cells by area. Each memory got its table power plus
  the specification's figure, and each lane 58.46 mW (run lane-route-2), for
  290.1 mW in all, which is the sign-off run's total.

As a calibration, the previous grid rebuilt on the same placement, with bumps
placed on its straps as in the last sign-off run, read 129.8 mV on VDD (18.5%)
and 43.1 mV on VSS at the workload, against sign-off's 129 mV and 39 mV on the
routed top.

Cause and fix
-------------

The mesh is now a VDD and a VSS strap side by side, 2.0 um wide and 1.0 um
apart, every 6.25 um on M8 and M9, with a pair centred on each bump row and
column, so every bump lands on straps of its own net that cross under its pad.
The M7 straps became pairs as well, one pair on the centre line of each lane
column and 10.71 um between pairs. The specification (Power grid) derives the
widths and pitches.

Two things set the final shape. First, the solver draws a macro's current at
the middle of each of its pin shapes, so each lane loads the grid as about 30
points per rail down its centre line. In the first trial the M7 straps
alternated VDD and VSS 5.4 um apart, and the lanes were worst. With M8 and M9
made ideal they still read 8.9 mV at 1.25 times the workload, and 3.7 mV once
M6, V6 and M7 were ideal too, so the rest lay in the lanes' M6 straps and the
V6 cuts next to their middles. Centring an M7 pair on each lane column brought
VSS, whose straps had crossed 5.4 um from the middles, from 26.0 to 18.9 mV,
and VDD, whose straps had crossed 0.8 um away, from 23.7 to 22.4 mV. Second,
the mesh. At a 6.25 um pitch VDD fell to 15.5 mV, and with M9 then made ideal
to 8.5 mV, so M9 still carries about half of the drop. Feeding each bump along
both straps of its net under its pad took off another 1.8 mV.

The tool's report for the final grid at the workload power::

   Net              : VDD
   Total power      : 2.90e-01 W
   Worstcase IR drop: 1.10e-02 V
   Percentage drop  : 1.57 %

   Net              : VSS
   Worstcase IR drop: 1.12e-02 V
   Percentage drop  : 1.61 %

Results
-------

Worst static drop in mV, on the same placed database. The top's share is
13.3 mV at the workload and 16.6 mV at 1.25 times.

.. list-table::
   :header-rows: 1
   :widths: 52 12 12 12 12

   * - grid
     - VDD
     - VSS
     - VDD x1.25
     - VSS x1.25
   * - previous (1.6 um per net every 50 um)
     - 129.8
     - 43.1
     - 162
     - 53.8
   * - pairs every 10 um, M7 alternating every 5.4 um, one strap fed
     -
     -
     - 23.7
     - 26.0
   * - pairs every 10 um, M7 pairs on the lane columns, one strap fed
     -
     -
     - 22.4
     - 18.9
   * - pairs every 6.25 um, M7 pairs on the lane columns, one strap fed
     - 12.4
     - 12.3
     - 15.5
     - 15.4
   * - final: as above, both straps of the bump's net fed
     - 11.0
     - 11.2
     - 13.7
     - 14.0

In the final grid the worst VDD node is the lane's own node (10.3 to 11.0 mV
for the four copies), then the stub banks (up to 9.1 mV) and the top's cells
(6.4 mV). On VSS the stub bank of ``u_lane2`` in buffer 1 is worst (11.2 mV),
because it sits on a VDD bump at the arm's crossing with a bump column, 50 um
from the nearest VSS bumps, then the lanes (9.0 to 10.0 mV). The candidate
stores read about 5 mV.

Not checked
-----------

- The sign-off command's own ``ir`` check was not run, since no routed
  database with this grid exists. The figures are an estimate on a placed
  database of the old floorplan at 55%, whose placement and power the new
  floorplan will change, and they rest on the memories' assumed power.
- No DRC was run on the new grid. The M8 and M9 straps are 2.0 um, the deck's
  largest width, with 1.0 um spacing, and the V7 and V8 arrays are pdngen's
  with the same cut pitches as before, which passed on the 1.6 um straps of
  top-route-3.
- The lane's sign-off run with its feeds at the crossings was not run. The
  feed file is written, and the lane's configuration must include it.
- Both generated files hold the 351.54 um die of this floorplan. They must be
  written again from the new floorplan's data once it is built.
