Top floorplan trials
====================

Global routing of the top did not converge in run top-route-1, so before the
next run we read the router's congestion report of that run and then placed the
top again in several floorplans and settings, each followed by a global-route
probe on the placed database: ``global_route -congestion_iterations 10
-allow_congestion`` after the platform's layer settings, one session per trial
on four threads. Every trial used the synthesized top of run top-route-1 and
the lane views of run lane-route-1, and ran the flow's floorplan and placement
steps as committed, with only the setting in the table changed. The probes
had no clock tree, so the figures are lower than after the tree.

What the congestion report showed
---------------------------------

After the tree of run top-route-1, most of the overflow was vertical, in the
spine beside the two candidate stores and where the arms meet the spine. The
store column takes 18.9 um of the 36.2 um spine, so the logic beside each
store has a 17 um column, and the lanes' interfaces (128 dispatch pins, 130
track pins and the bank and control pins of each lane) and the return path to
the east arm all run through it. The arms showed horizontal overflow over the
stub banks, which leave M6 as the only horizontal layer above them.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - starting utilization
     - spine / arm (um)
     - change
     - overflow
     - wirelength (um)
   * - B
     - 55.1%
     - 36.18 / 24.84
     - none (placement of run top-route-1)
     - 44,843
     - 712,743
   * - C
     - 55.1%
     - 36.18 / 24.84
     - stores in the middle of the spine, logic on both sides
     - 62,009
     - 753,712
   * - F
     - 55.1%
     - 36.18 / 24.84
     - stores at the north and south ends of the spine
     - 82,362
     - 808,803
   * - D
     - 55.1%
     - 36.18 / 24.84
     - placement density 0.45 (the placer raised it to 0.49, uniform)
     - 107,229
     - 804,114
   * - B, layers
     - 55.1%
     - 36.18 / 24.84
     - M4 to M7 keep 10% of their tracks in reserve, not 25%
     - 10,226
     - 688,532
   * - U
     - 51.3%
     - 38.34 / 27.00
     - top sized at 51%
     - 15,554
     - 659,642
   * - U, layers
     - 51.3%
     - 38.34 / 27.00
     - top sized at 51%, M4 to M7 at 10%
     - 707
     - 630,818
   * - V
     - 48.8%
     - 39.96 / 29.16
     - top sized at 49%
     - 4,364
     - not kept

Moving the stores or spreading the cells made things worse, since each
lengthened the wires through the junction of spine and arms. The width of
spine and arm is what counts: 2.2 um more of each took two thirds of the
overflow away. The layer reserve matters as much, because the derating of the
upper layers (25% of M4 to M7) mostly takes tracks that the top needs for its
long runs and that have no pin access to protect.

Decision
--------

The top is now sized at 51% (``flow/floorplan.py``) and its global router keeps
10% of M4 to M7 (``flow/pre_global_route_top.tcl``). This misses the
specification's starting utilization of 55% at the top. At 55% the best
arrangement and layer reserve tried still overflowed by 10,226 edges before the
clock tree, so the item is listed in ``signoff/pending`` with these figures.
The next run, top-route-2, starts from this floorplan.
