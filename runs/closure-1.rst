Closure, first run
==================

This run rebuilt the lane with every change that the first full pass asked of
it, and probed the top's new floorplan at 55% on the lane's tree-stage views.
The lane ran on the flow of commit 86d1777 through ``make lane-final`` at
``FLOW_CORES=8`` and its ECO at its fixed six threads. The top probes ran at
four threads in build folders of their own with copies of the checkout,
because the top's clock scripts were being rewritten beside them.

What changed in the lane
------------------------

- The chi-square residual ``rc`` is 18 bits wide (``runs/bench-chi-square.rst``).
  Synthesis gives 86,607 cells by the sign-off size check (84,851 with the
  16-bit residual).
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

Detailed routing of the lane
----------------------------

Detailed routing took 1 hour 6 minutes on eight threads (peak 14.5 GB) and
ended with no violation after its seventh pass, against 1 hour 41 minutes and
29.6 GB in lane-route-2::

   [INFO DRT-0199]   Number of violations = 21407.
   [INFO DRT-0199]   Number of violations = 1886.
   [INFO DRT-0199]   Number of violations = 992.
   [INFO DRT-0199]   Number of violations = 23.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.

Signal wire is 405,781 um (M2 110 mm, M3 184 mm, M4 87 mm, M5 24 mm, nothing
above M5). The final stage took 3.6 minutes.

ECO and sign-off of the lane
---------------------------

The scripted ECO (``make lane-views``, six threads) first stopped in slew
repair: with every register untouchable, ``repair_design`` could not split the
loads of a net that fed scan inputs (RSZ-3006). Slew repair now runs before the
registers are made untouchable, and hold repair after they are free again. The
second ECO read setup +9.2 ps and hold -9.1 ps on the routed lane, moved the
port registers ``mbist_fail`` and ``mbist_mode_q`` from 466 ps to 410 ps of
clock arrival, inserted 10 buffers for 21 slew misses, resized one cell for
setup and inserted 6 hold buffers, and ended at +14.1 ps setup and +2.0 ps hold
in the flow's view. It routed 40 nets again in five passes (403, 5, 2, 1, 0
violations) in 39 minutes.

``signoff run signoff/kf_lane.toml -j 7 --record`` on the ECO's final database
took 20 minutes and ended in SIGNOFF FAIL with 24 checks passed. A run on the
final stage before the ECO (a copy of the configuration that named the base
variant's database) gave the before column.

.. list-table::
   :header-rows: 1

   * - item
     - lane-route-2
     - closure-1, before the ECO
     - closure-1, after the ECO
   * - setup at SS
     - -8.9 ps, 14 endpoints
     - met
     - -26.7 ps, 4 endpoints (scan inputs)
   * - hold at FF
     - -4.3 ps, 4 endpoints
     - -9.1 ps, 1 endpoint
     - -4.5 ps, 1 endpoint
   * - clock slew at TT (at most 60 ps)
     - 85.9 ps, 4 pins
     - 112.2 ps, 3 pins
     - 115.1 ps, 3 pins
   * - port skew at SS (at most 58.8 ps)
     - 63.7 ps
     - 65.3 ps
     - passes
   * - slew at SS (at most 0.32 ns)
     - passes
     - 69 pins, worst 0.469 ns
     - 12 pins, worst 0.452 ns
   * - input ports with no buffer
     - none
     - ``scan_in[2]``, ``scan_in[4]``
     - the same
   * - static drop, VDD / VSS (at most 0.5%)
     - 0.66% / 0.63%
     - 0.693% / 0.725%
     - 0.693% / 0.725%
   * - power at the workload
     - 58.5 mW
     - not read
     - 55.4 mW

Every other check passes after the ECO, among them equiv, LVS, DRC, routing,
grid, parasitics, crossings, macros, gatesim (22 of 22), bench, coverage,
mutants and size (86,607 synthesized cells, 82,057 without buffers and ties,
against 1.5 times the corrected 85,000).

The causes, each listed in ``signoff/pending``:

- Setup: the chain of ``scan_in[2]`` starts at a flop of the Kalman ring far
  from the pin, and the port drives that wire through a hold buffer (HB4xp67)
  and a weak wire buffer (HB1xp67), at 0.43 ns of slew and 217 ps of delay,
  against the first-split input budget of 588 ps::

     0.5880    0.9932 ^ input external delay
     0.1412    1.1510 ^ hold9140/Y (HB4xp67_ASAP7_75t_R)
     0.2171    1.3681 ^ wire9139/Y (HB1xp67_ASAP7_75t_R)
     0.0465    1.4146 ^ u_kalman/ph0_q[3][15]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
    -0.0267   slack (VIOLATED)

  The ECO now buffers every input port that meets logic (commit 48b898f,
  fixed in 08df537 after the second ECO below), and the scan stitch should
  start each chain near its pin.
- Clock slew: the ECO moved ``mbist_fail`` to an earlier clock net for port
  skew, at the end of a long wire, and two slot-table registers sit at the far
  end of a 58 um leaf cluster of a BUFx16f (the cluster limit of 30 um held at
  the tree, not after the repairs moved cells).
- Static drop: with the lane fed only where the top's M7 straps cross its M6
  straps (451 VDD and 450 VSS feed points), the worst point is the r-z register
  file's own pins on the west edge. The register-file clock buffers are no
  longer the worst place.

Second ECO
----------

``make top-cts`` on the final lane views, started at the end of the run, found
the ECO stage stale after the input-buffer change of ``flow/eco.tcl`` and ran
it again, with ``eco-final`` and the views after it. The ECO buffered
``scan_in[2]`` and ``scan_in[4]``, inserted 9 buffers for slew and 7 for hold,
and routed 43 nets again in six passes (428, 5, 2, 1, 1, 0) in 40 minutes. A
sign-off run on it was stopped after its first checks, because the structure
check failed: the procedure had moved each port to a new net, and the written
netlist joined the old net, which bears the port's name, to the port, so the
new buffer fought ``scan_in[2]`` and ``scan_in[4]`` and two hold buffers were
left undriven. The checks that had finished read setup -8.8 ps (the scan-input
paths no longer among the worst; ``u_input_buffer/read_pointer[2]`` to
``u_union/pending[7]`` was), hold -6.0 ps at FF, 11 slew pins at SS and no
unbuffered port, on a netlist that is not the layout's. The procedure now keeps
each port on its own net and moves the cell pins (commit 08df537, tried in a
scratch session, not yet run as a stage). The lane database in the build folder
is this faulty second ECO; the figures above and ``runs/signoff.csv`` are those
of the first.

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

Top probes with the tree
------------------------

The placed top of the second probe then had its clock tree built in two ways,
each in a build folder of its own from the same commit, and was routed
globally on its tree database (``make top-probe``, ten passes against
overflow). The first used the committed tree settings without the top's own
clock scripts (the builder's tree alone); the second the designed trunk of
``flow/pre_cts_top.tcl`` and ``flow/post_cts_top.tcl``
(``runs/top-clock-trunk.rst``). Slack is the flow's after the repair of the tree
stage, with placement parasitics, and then the probe's with global-route
parasitics before any repair.

.. list-table::
   :header-rows: 1

   * - tree
     - hold buffers
     - after the tree stage (setup / hold)
     - overflow (M4 / M6)
     - at global route (setup / hold)
   * - builder alone
     - 6,834
     - -277.4 / -314.5 ps
     - 609 (194 / 408)
     - -454.8 / -397.5 ps
   * - designed trunk
     - 5,895
     - -53.7 / -126.4 ps
     - 170 (29 / 131)
     - -113.2 / -311.4 ps

With the trunk its eight ends arrive within 5.3 ps of one another at SS
(376.4 to 381.7 ps) and 3.4 ps at FF. The root delays of
``post_cts_top.tcl`` are strings of BUFx4 (one adds 40.8 ps at SS), up to 12
of them on the path unit's register groups, because the lanes' registers sit
about 1,050 ps down the clock at SS and the top's own subtrees are short. The
builder's tree overflowed over the first bank of the east arm, where its hold
buffers crowd the return path. The trunk's overflow lies in single routing
cells over the east banks and over the lanes on M6. Neither is the probe with
no overflow that detailed routing needs, so the top was not routed in this run.

.. image:: pictures/closure-1-tree-probe-trunk.png

Lane budgets from the placed top
--------------------------------

``make lane-budgets BUDGET_STAGE=4_cts`` on the trunk's tree database gives the
budgets that the top's paths leave the lanes, per interface, in ps from the
mean clock arrival (1,107.9 ps at SS, 679.0 ps at FF). For inputs, max is when
the top's data reaches the lane pin at SS and min the earliest at FF. For
outputs, max is how much of the cycle the top's path from the pin takes at SS,
and min is the set_output_delay -min that the top's hold at FF asks for.

.. list-table::
   :header-rows: 1

   * - interface
     - max
     - min
     - worst pins
   * - ``bank_`` in
     - 624.3
     - -18.2
     - ``u_lane3/bank_data[36]``, ``u_lane0/bank_data[52]``
   * - ``bank_`` out
     - 829.9
     - -94.1
     - ``u_lane2/bank_addr[0]``, ``u_lane3/bank_addr[1]``
   * - ``cfg_`` in
     - 478.3
     - -46.8
     - ``u_lane0/cfg_data[6]``, ``u_lane2/cfg_valid``
   * - ``disp_`` in
     - 368.6
     - -68.5
     - ``u_lane3/disp_data[13]``, ``u_lane3/disp_valid``
   * - ``disp_`` out
     - 495.8
     - 121.2
     - ``u_lane0/disp_word_credit``
   * - ``ret_`` in
     - 155.2
     - -88.2
     - ``u_lane1/ret_credit``, ``u_lane2/ret_credit``
   * - ``ret_`` out
     - 644.7
     - -171.4
     - ``u_lane1/ret_valid``, ``u_lane3/ret_data[47]``
   * - ``mbist_`` in
     - 475.0
     - -94.1
     - ``u_lane1/mbist_mode``, ``u_lane2/mbist_addr[4]``

The lane is still built with the first split, 588 ps each way and 0 ps for
hold. Against it, the top's bank reads (624 ps in) and bank addresses (830 ps
out, straight to the SRAM pins) take more than half, and the return outputs
need 171 ps of hold past the mean edge. On the top of top-route-3 the same
script read 754 ps for ``bank_`` in and -92.8 ps of hold for ``ret_`` out. These
budgets go into the lane's constraints with its next rebuild, since every lane
stage reads them.

Floorplan check of the top
--------------------------

The top was placed once more in the main build folder on the lane's final
views, at the end of the run (``make top-cts``, stopped in its tree stage to
free the machine for a rehearsal of CI). ``scripts/check_floorplan.py`` on its global
placement passes: starting utilization 55.1% (55.5% placed), SLVT 22.0%, both
bank rows interleaved by lane (west 2, 0, 2, 0 and east 1, 3, 1, 3 from the
die edge), every lane's ``bank_`` pins on its arm edge and its ``ret_``,
``disp_`` and ``cfg_`` pins within 40 um of its junction corner, 56 chains of at
most 982 flops. Its self-test at the top first missed the planted bank swap,
because it picked the banks by name and found the cells inside their wrappers
too; it now takes only the bank macros and reports the swap (6 of 6 faults).

Not run or open
---------------

- The top was not routed. Its probes ran on the lane's tree-stage views, and
  the final top must be built on the final lane's views.
- The root gates' enable registers stay on the balanced tree: their wake logic
  is about 14 cells deep (``runs/top-clock-trunk.rst``), so clocking them from
  the trunk as the plan has it needs the wake registered inside the units, an
  RTL change after freeze that this run did not make.
- The lane's insertion (about 440 ps at SS without derate) is over the 300 ps
  that the plan calls typical, and the top's root delays grow with it.
