Closure, seventh run
====================

This run finished the lane on the grid of commit d13c6e5 and signed it off,
changed how the ECO treats late port registers and far leaf buffers, and ran
the top's ECO in two passes. Both levels were built in the main build
folder, the lane's ECO at six threads, the top's stages at eight (through
routing) and its ECO at six.

Lane
----

The lane's base final database of closure-6 (the rebuild on the grid of
d13c6e5) took the ECO twice:

.. list-table::
   :header-rows: 1

   * - run
     - ECO
     - sign-off
   * - first ECO (eco.tcl of a770ca5)
     - view setup -50.86 to +14.28 ps, hold -1.62 to +14.01 ps; 250 new
       cells, 489 nets routed again; incremental route 2,096 to 0
       violations (44.1 min)
     - ``signoff run signoff/kf_lane.toml -j 6 --record``: SIGNOFF FAIL, 26
       passed; drop 0.259% VDD / 0.321% VSS (passes, so the pending drop
       row failed for having nothing under it); clocks failed: clock slew
       78.8 ps at TT on 12 of 13,670 pins, slot-table registers
   * - second ECO (eco.tcl of 4253ab6)
     - the same repairs, and five leaf buffers of the slot table's gated
       clocks (a BUFx16f 36.5 to 39.4 um from the centre of its six
       registers, each with its dummy load) moved to their registers; 499
       nets routed again; incremental route to 0 violations
     - with the drop row still listed: SIGNOFF FAIL, 27 passed, only the
       row itself failing (clock slew 38.0 ps); with the row removed
       (``signoff run signoff/kf_lane.toml -j 5 --record``): **SIGNOFF
       PASS**, 28 checks passed, none failed, N/A frozen, antenna, rebuilt,
       levels, faults, record

Figures of the passing run (its report and ``runs/signoff.csv``): setup
+14.0 ps at SS, hold +3.7 ps at FF, clock slew 38.0 ps at TT, port skew
52.2 ps at SS against 58.8 ps, static drop 0.259% VDD and 0.321% VSS
against 0.5% (worst at the r-z register file), power 55.38 mW, 0 DRC and 0
router violations, 88,913 placed cells at 56.6% utilisation, gatesim 22 of
22 (MBIST on the final netlist among them).

The lane's slot-table leaf buffers: a probe of the first ECO's final
database listed, for each register with more than 55 ps of clock slew at
SS, its clock net, driver and loads. The tree builder had put each gated
leaf's BUFx16f and dummy inverter at x = 75 to 78 um, beside the gate, and
the six registers at x = 106 to 116 um. The ECO's step for registers far
from their clock net left them, since each register lies within 25 um of
the others; the new step moves the driver instead.

After the lane's sign-off: ``make scan-shift-lane`` on the first ECO's final
netlist passed (12 chains, 13,670 flops, longest 1,140); it was not run
again on the second ECO's netlist. The lane's hand-off files (``make
handoff-kf_lane handoff-kf_lane-parasitics handoff-kf_lane-func
handoff-kf_lane-shift handoff-kf_lane-mbist HANDOFF_FLOW=``) and its drop
picture (``scripts/ir_picture.py`` on the passing run) were written into the
build folder; the picture is committed as ``doc/pictures/kf_lane_ir.png``.

Port registers in the ECO
-------------------------

Two faults in the ECO's port-register step of closure-6 were found with a
trial script (the step alone, run on the top's final database of closure-6):

- ``opaleye_port_registers`` followed a port through a clock gate's enable
  to every register behind the gate: 617 port registers where sign-off
  counts 371 on the core clock. A clock gate now ends the path: 497 (the
  lane's list is unchanged at 372).
- The step measured each register against the mean of the port registers
  themselves (982.9 ps at SS) instead of its clock's mean (899.2 ps over
  7,510 registers), the reference of the port budgets and of the sign-off
  port skew check. With ``OPALEYE_ECO_PORT_MEAN=clock`` (the top) it uses
  the constraints' clock arrival procedures.

Measured against the clock's mean, the trial found the return unit's 119
output registers +80 ps late and would have hung them one by one onto a
single net. A leaf whose registers are mostly late now goes up as a whole
(its buffer hung on the net above its parent), in up to two rounds; the
trial moved eight such leaves (1,047 to 1,017 ps) and four entry registers
over two rounds. The lane's trial moved the same two registers as its ECO.

Top
---

The top was built from synthesis on the tree-stage views of the lane
(``make top-route LANE_VIEWS=build/kf_lane/views_cts``): tree 5.7 min,
global routing 7.2 min, detailed routing 22.4 min. Its ECO now runs in two
passes (``flow/eco.mk``): ``eco1`` on the final stage, every net routed
again as in closure-6, then ``eco`` on ``eco1``, which repairs what the
extracted wires of the first show and routes only the nets it changes.

A first top (final stage and both passes on the lane views of the first
lane ECO) was timed with ``signoff run --only slack,clocks,electrical`` in a
copy of the repository naming those views (a learning run; its GDS holds
the first ECO's lane, so it was not signed off):

- clocks: clock slew and port skew pass (the pending rows of both failed
  for having nothing under them);
- slack: setup -253.3 ps at SS on 2 endpoints (``u_lane3/bank_addr[4]``
  into ``u_stub_store/read_valid[3]``, through a BUFx2 wire buffer of the
  second pass driving 53.4 fF at 0.354 ns), hold -10.1 ps at FF on 66
  endpoints in func and mbist (control-clock configuration registers into
  the candidate path's lane configuration image) and -15.0 ps at SS, -10.8
  ps at FF in shift (AXI inputs into the AXI unit);
- electrical: 68 slew pins at SS (worst ``u_return/place6056/A``, 0.622
  ns), 2 hold buffers (HB4xp67) at 25.2 fF against 23.04 fF.

Its second pass read setup -261.0 ps and hold -56.2 ps on the first pass's
routed database, where the first pass's own view had ended at +12.7 /
+14.0 ps: the full reroute moves the wires that the first pass sized for.
The legalizer moved the new cells up to 59.1 um in that pass.

The top was then rebuilt from its final stage on the lane views of the
passing lane:

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - figures
   * - final
     - 3.2 min
     -
   * - ECO pass 1 (``eco1``)
     - 8.6 min
     - view setup -3.31 / hold -101.86 ps to +12.67 / +14.02 ps; 12 leaves
       moved up (8 of the return unit's output registers, 4 of the lanes'
       scan lockups), 4 emptied buffers removed; 1,507 new cells (1,274
       HB4xp67); 2,982 nets; legalizer displacement up to 55.1 um
   * - ECO pass 1 route (full)
     - 29.2 min
     - 20,143, 4,157, 3,284, 168, 1, 1, 1, 1, 0 violations
   * - ECO pass 2 (``eco``)
     - 2.1 min
     - view setup -152.12 / hold -64.47 ps to +10.83 / +14.03 ps; 2 more
       lockup leaves moved; 405 new cells (265 HB4xp67); 959 nets;
       displacement up to 50.5 um
   * - ECO pass 2 route
     - 46.4 min
     - incremental: 5,575 and 197 violations, then stopped in its third
       pass on DRT-1231 (no access point at
       ``u_axi/g_cfg[15].word[14]$_SDFFE_PN0P_/SE``); the make rule's full
       route then went 21,067, 3,992, 3,425, 162, 3, 1, 1, 0
   * - ECO final and views
     - 4.6 min
     -

The second pass's route thus ended as a full reroute, as the first pass's
did, so the wires that the second pass repaired for were laid again. (The
learning top's second pass had routed incrementally to 0 violations.)

Sign-off run of the top
-----------------------

``signoff run signoff/opaleye_kf.toml -j 12 --record`` on the ECO's final
database of this top (signoff 1.6d, about 27 minutes): SIGNOFF FAIL, 23
checks passed.

- Passed: lock, placement, size, structure, grid, design, equiv,
  parasitics, corners, crossings, bench, gatesim (22 of 22, MBIST on the
  final netlist among them), exceptions, constrained, sdc, routing (0 opens,
  shorts and rule violations), power (275.2 mW, each lane at its own run's
  55.38 mW), IR (1.28% VDD at a stub bank, 1.49% VSS, against 1.9%),
  coverage, LVS, mutants, RTL, goals. Levels: the lane item passes (its run
  says PASS).
- Clocks: every item of the check passes (clock slew 36.7 ps at TT, port
  skew 48.4 ps at SS against 58.8 ps); the check fails only on the pending
  rows of closure-6 for clock slew and port skew, which had nothing left
  under them. Electrical fails likewise on the capacitance row, and levels
  on its row.
- Slack (open): setup -223.8 ps at SS in func and mbist on 1 of 17,650
  endpoints (``u_lane3/bank_addr[4]`` into ``u_stub_store/read_valid[3]``);
  hold in func and mbist -6.9 ps at SS on 12, -9.6 ps at TT on 41, -16.5 ps
  at FF on 145 (worst ``u_lane1/bank_addr[7]`` into a stub bank's ``ce_in``,
  then the control clock's configuration registers into the candidate
  path's lane configuration image), in shift -11.6 ps at SS on 23 and -16.5
  ps at FF on 185 (AXI inputs into the AXI unit).
- Electrical (open): 38 slew pins at SS, 15 at TT, 13 at FF, worst
  ``u_stub_store/g_buffer[0].g_lane[3].u_bank/u_collar/_147_/A2`` at 0.637
  ns; no capacitance pin over.
- Macros (new): ``lef/kf_lane`` finds 9 differences from the LEF the layout
  was made with. The top's database holds the tree-stage abstract of the lane
  that it was placed and routed with; its obstructions end at y = 161.037
  um where the final abstract's end at 161.357 um (the fill of the lane's
  top row); the 386 pins are the same (a comparison of the two files).
- DRC (new): 658 markers of M4.W.3 (an M4 shape whose width is an even
  multiple of the minimum), 0.096 um edges in rows 1.536 um apart at y 78 to
  87 um and 267 to 272 um, x 2.6 to 348.9 um, that is inside the four lane
  copies. The lane's own sign-off run of the same GDS passed its DRC; the
  top of closure-6 (closure-5 lanes, before the grid of d13c6e5) passed.
  The cause was not found in this run.

The pending rows were rewritten from these figures: the rows for the top's
clock slew, port skew, capacitance and levels and the lane's drop are gone;
rows for the lane abstract in the top's database and for M4.W.3 are new.
``signoff run --only macros,levels,clocks,electrical,slack`` with the new
rows (its own output folder) read macros, electrical and slack OPEN, and clocks
and levels PASS.

Not run on this top: ``make physical-checks``, ``make flat-timing``, the
top's scan shift, ``make handoff`` and ``make mbist-final`` (gatesim of the
sign-off run gives MBIST on the final netlist), the power table, and
``make signoff`` from a clean clone.

Next
----

- Build the top from its floorplan on the final lane views (or make its
  final stage take the final abstract), so that its database holds the
  abstract that sign-off compares.
- Find the M4.W.3 shapes in the lane copies.
- The second ECO pass's incremental route stops on pins without access
  points; a pin access pass for the moved cells' neighbours, or a placement
  that keeps new cells off such pins, would let it finish, so that the
  second pass's repairs hold.
- The crossing and shift-mode hold misses need a session that times those
  modes (one corner at a time).
