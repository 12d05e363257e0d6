Closure, first run
==================

This run rebuilt the lane with every change that the first full pass asked of
it, and probed the top's new floorplan at 55% on the lane's tree-stage views.
The lane ran through ``make lane-final`` at ``FLOW_CORES=8`` and its ECO at its
fixed six threads; the top probes ran at four threads in a separate build
folder with a copy of the checkout, because the top's clock scripts were being
rewritten beside them.

What changed in the lane
------------------------

- The chi-square residual ``rc`` is 18 bits wide (``runs/bench-chi-square.rst``).
  Synthesis gives 86,611 cells (84,851 with the 16-bit residual).
- Pins by interface (``flow/floorplan.py``): ``bank_`` on the south edge over
  the bank row, ``ret_`` on the south and ``disp_`` and ``cfg_`` on the east
  edge packed from the junction corner, the test, reset and MBIST pins above
  them, the clock at the middle of the east edge. The floorplan check passes on
  the placed lane with its new interface items, and its self-test reports a
  ``bank_`` pin moved to the north edge.
- Clock tree: LVT BUFx8 leaves of at most 16 registers within 30 um, LVT
  buffers above them, gating levels balanced, the clock nets at double spacing
  on M4 and M5 after the repair, and the register files' clock buffers BUFx8
  placed beyond the macro halo.
- Abstract: the M6 obstruction is taken out, so the top routes over the lane
  on M6 between its straps.

Lane clock tree
---------------

The tree stage ended at setup +2.96 ps and hold +15.0 ps (the flow's margin)
with 1,398 hold buffers, against 2,723 in lane-route-2. The tree-stage timing
view gives the clock tree path of the lane's clock pin, with the sign-off OCV
derate, as:

.. list-table::
   :header-rows: 1

   * - corner
     - earliest register
     - latest register
   * - SS
     - 382 ps
     - 506 ps
   * - FF
     - 234 ps
     - 329 ps

Without the derate that is about 400 to 480 ps at SS, against a mean of 526 ps
in lane-route-2. The insertion stays above the 300 ps that the plan calls
typical: the clock enters at the middle of the east edge and crosses the lane
to the register files on the west edge.

Global routing of the lane had no overflow (M2 54.7%, M3 46.8%, M4 22.9% and
M5 8.2% of their derated capacity, 551,581 um). The repair after it took the
setup from -7.5 ps to +6.1 ps and then inserted 297 hold buffers, about one a
pass, each pass followed by an incremental global route, so the stage took
67 minutes (13 in lane-route-2, with 411 buffers). The worst hold endpoint, a
scan input of the slot table at +6.4 ps against the 15 ps margin, did not move
in the last 200 passes. During those passes the router took the double-spacing
rule off 10 clock nets to ease congestion (GRT-0273).

Top floorplan probes at 55%
---------------------------

The top was synthesized, floorplanned at 351.54 um and placed on the lane's
new pins, and then globally routed on its placed database
(``make top-probe PROBE_STAGE=3_place``, ``flow/grt_probe.tcl``), ten passes
against overflow, no clock tree. The first probe used an abstract written by
hand from the lane's floorplan database with the old obstruction of M1 to M6;
the second the tree-stage abstract of the lane with M6 open.

.. list-table::
   :header-rows: 1

   * - probe
     - lane abstract
     - overflow (M2 / M4 / M6)
     - wire
   * - 1
     - M1 to M6 obstructed
     - 17,257 (2,783 / 9,503 / 4,605)
     - 539,666 um
   * - 2
     - M1 to M5 obstructed, M6 straps only
     - 46 (0 / 1 / 45)
     - 557,585 um

The first probe overflowed over the stub banks, where only M6 runs across the
arm: 6,394 of its 9,633 overflowing routing cells lay on a bank, with the
banks' read data, the stub write data and the return path to the track pins
among the nets. With M6 open over the lanes that traffic runs over the lanes,
and the spine, where run top-route-3 had 8,716 of its 9,913 router violations,
has no overflow at all. The candidate path fills the lower half of the spine,
the return stage the junction and the east arm, and the candidate-store column
the upper half.

.. image:: pictures/closure-1-place-probe.png

The picture shows the second probe's placement (key from
``scripts/layout_picture.py``: candidate path orange, return blue, stub store
green, AXI purple, input stage red, counters light orange, SRAMs slate blue,
lanes charcoal, overflowing routing cells yellow).
