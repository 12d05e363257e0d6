=================
Integration notes
=================

``opaleye_kf`` is a square hard block in ASAP7 that holds four copies of the
hardened refit lane ``kf_lane``. It has one clock pin and two reset pins, its
stream ports on the west and east edges, and its control and test ports on the
south edge. It is fed from bumps on its own M8 and M9 grid. What the ports do is
given in ``doc/interface.rst``, and the design in ``doc/specification.rst``.

Figures below name their run. The lane's come from the signed-off lane of
run closure-9 (closure-7 where a table says so); the top's come from the top
of run closure-10, built on that lane's views and not signed off, where a
table names it, and from closure-8 elsewhere. The pin tables and the bump
places are those of the 351.54 um die that the floorplan has given since
closure-8. The ports, budgets, modes and resets do not change.


Hand-off views
==============

``make handoff`` writes the views of both levels into ``build/handoff/LEVEL/``
(``HANDOFF`` names another folder) and lists every file in
``build/handoff/MANIFEST.txt`` with its size, SHA-256, the database and flow
stage it came from, and the commit of the tree that wrote it (``-dirty`` where
the tree differs from that commit). The final database of each level is chosen
by ``HANDOFF_VARIANT_kf_lane`` (``eco``, the lane's scripted ECO) and
``HANDOFF_VARIANT_opaleye_kf`` (``eco_pass3``, the third pass of the top's
ECO), the flow's final variants (``FLOW_LANE_FINAL``, ``FLOW_TOP_FINAL``),
and ``HANDOFF_RUN_kf_lane`` and ``HANDOFF_RUN_opaleye_kf`` name their runs in
the manifest. The views must come
from that database, so the target fails when a view differs from what
``flow/views.tcl`` wrote beside it. After the sign-off runs, ``make
ir-pictures`` adds the drop pictures and lists them too.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - file
     - content
   * - ``LEVEL.gds``
     - the final GDS. The top's holds the four lanes merged.
   * - ``LEVEL.lef``
     - abstract. The lane's obstructs M1 to M5 whole and leaves M6 open
       between its supply straps, so that the top can route over the lanes on
       M6 and M7 (run closure-1; the lane of run lane-route-2 obstructed M1 to
       M6).
   * - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - timing models at SS (0.63 V, 100 C), TT (0.7 V, 25 C) and FF
       (0.77 V, 0 C), each written in an OpenROAD session with that corner
       alone, with no driving cell on the inputs and no source latency on the
       clock
   * - ``LEVEL.v``
     - the final netlist without supply pins, scan chains included
   * - ``LEVEL_pg.v``
     - the same netlist with ``VDD`` and ``VSS`` on every cell and block,
       fill, tap and decap cells included
   * - ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
     - parasitics extracted from the final database with OpenRCX and the
       platform's rules. ASAP7 has one set of extraction rules, so the three
       files hold the same extraction.
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``, ``LEVEL_mbist.sdc``
     - the constraints of each mode as sign-off times them
       (``constraints/LEVEL.sdc`` with that mode), read on the final database
       with its parasitics at SS and written out resolved. Each port budget
       refers to the register nearest the mean clock arrival
       (``-reference_pin``).
   * - ``LEVEL_ir.png``, ``LEVEL_ir_worst.txt``
     - the static drop map and the worst instances of each supply net, from the
       sign-off ``ir`` check (``make ir-pictures``)

The top's netlist instantiates ``kf_lane`` four times, so a timing run on it
reads the lane's Liberty view of the same corner, or the lane's netlist and
parasitics for flat timing. Read back on its own database with the SS views and
parasitics, each level's ``func`` file gives the setup and hold slack of its
sign-off run at SS (lane +14.2 and +16.0 ps, closure-9; top -569.1 ps and
met, the sign-off run on the first ECO pass of closure-10). The power table in
``doc/power.rst`` is still that of the finals of lane-route-2 and
top-route-3.


Pins
====

The block measures 351.54 um square (123,581 um2, the specification's outline,
at 55% starting utilization). Every signal pin sits on the die edge. The places
below are those of the floorplan that ``flow/floorplan.py`` writes
(``build/opaleye_kf/floorplan.json``), the same in every top built since run
closure-8 (closure-10 among them).

.. list-table:: ``opaleye_kf`` pins (floorplan of runs closure-8 to closure-10)
   :header-rows: 1
   :widths: 10 38 16 36

   * - edge
     - ports
     - layers
     - place along the edge
   * - west
     - ``cand_data`` (128 pins), ``cand_ready``, ``cand_valid``
     - M4 and M6, 65 each
     - y 164.12 to 179.15 um
   * - west
     - ``stub_data`` (64 pins), ``stub_ready``, ``stub_valid``
     - M4 and M6, 33 each
     - y 179.29 to 186.83 um
   * - east
     - ``track_data`` (128 pins), ``track_ready``, ``track_valid``
     - M4 and M6, 65 each
     - y 164.17 to 186.83 um
   * - south
     - ``clk``
     - M5
     - x 175.79 um
   * - south
     - ``core_rst_n``, ``ctrl_rst_n``
     - M5
     - x 167.96 and 177.23 um
   * - south
     - AXI4-Lite, 106 pins
     - M5 and M7, 53 each
     - x 168.08 to 184.33 um
   * - south
     - ``ctrl_phase``
     - M7
     - x 184.46 um
   * - south
     - ``test_mode``, ``scan_en``
     - M5, M7
     - x 167.10, 167.25 um
   * - south
     - ``scan_in[55:0]``
     - M5 and M7, 28 each
     - x 158.99 to 166.93 um
   * - south
     - ``scan_out[55:0]``
     - M5 and M7, 28 each
     - x 184.62 to 192.46 um
   * - south
     - ``mbist_done``, ``mbist_fail``, ``mbist_mode``, ``mbist_start``
     - M5 and M7
     - x 167.39 to 167.82 um

The lane's pins stand by interface, in its R0 orientation (run closure-1):
``bank_`` on the south edge on M5 at x 50.4 to 139.8 um, ``ret_`` on the south
edge on M5 at x 142.6 to 155.0 um, ``cfg_`` and ``disp_`` on the east edge on
M4 at y 1.6 to 16.0 um, the MBIST, reset, test and scan pins on the east edge at
y 18.1 to 21.9 um, and ``clk`` on the east edge at y 81.0 um. The south edge
faces the arm and the south-east corner the junction in every orientation at the
top.


Supply and bumps
================

The block has one supply, ``VDD`` and ``VSS``, at 0.7 V nominal and signed off
at 0.63 V for setup. Its bump mesh runs on M8 (rows) and M9 (columns): a VDD and
a VSS strap side by side every 6.25 um on each layer, 2.0 um wide at 1.0 um
spacing, with a pair centred on each bump row and column, VDD on the low side
(``flow/pdn_top.tcl``). Below it the top's M7 straps, in VDD and VSS pairs about
every 10.8 um, feed the lanes' M6 straps where they cross them.

The bumps stand on a 50 um grid of 7 x 7 sites centred on the die, VDD and VSS
alternating like a checkerboard, 25 VDD and 24 VSS. With columns i and rows j
counted from 0 at the lower left, bump (i, j) has its centre at
x = 25.77 + 50 i um and y = 25.77 + 50 j um, and it is VDD where i + j is even.
Each bump, with its 16 um pad, stands over an M9 strap and an M8 strap of its own
net, which cross within the pad. The sign-off drop analysis feeds each bump at
five points along each M9 strap of its net within its pad
(``signoff/opaleye_kf.bumps.toml``, generated by ``scripts/bumps.py`` from the
floorplan; the top's floorplan stage checks both against its database).


Clock
=====

The block takes one clock on ``clk``: 850 MHz (1.176 ns) in functional use and
for MBIST, and 100 MHz for scan shift. The clock must run whenever a reset is
asserted, because every flip-flop past the reset synchronizers has a synchronous
reset. The constraints carry 25 ps of setup and 8 ps of hold uncertainty.

The 425 MHz control clock is made inside the block, as the core clock through a
clock gate that opens every second cycle. It is synchronous to ``clk`` and rises
with every second rising edge of ``clk``. ``ctrl_phase`` is high in the core
cycle that ends with a ``ctrl_clk`` rising edge. While both resets are asserted,
the divider is held and the gate is forced open, so ``ctrl_clk`` then follows
``clk`` at the core rate and ``ctrl_phase`` is low. The division starts once
either reset has ended. The AXI master can run on the core clock and use
``ctrl_phase`` as its clock enable: it changes its outputs and samples the
block's AXI outputs only at the core edges that end a cycle with ``ctrl_phase``
high.

The insertion delay from ``clk`` to the registers is given below as the mean
arrival that sign-off measures (for the top of closure-10, the sign-off
command's clock-arrival procedure run on the final database with its
parasitics, one corner a session) and as the earliest and latest register of the
Liberty view's clock tree path (``make top-views``, ``make lane-views``),
which includes the constraints' 5% on-chip variation. The top's figures are
those of a top that is not signed off (closure-10), whose port registers are
all within sign-off's port-skew limit of the mean.

.. list-table:: Clock insertion delay (ps), lane of run closure-9, top of run closure-10
   :header-rows: 1
   :widths: 34 22 22 22

   * - clock at the registers
     - SS
     - TT
     - FF
   * - ``opaleye_kf``, ``core_clk``, mean
     - 883
     - 647
     - 511
   * - ``opaleye_kf``, ``ctrl_clk``, mean
     - 898
     - 658
     - 519
   * - ``opaleye_kf``, earliest to latest (Liberty views)
     - 794 to 1,051
     - 579 to 795
     - 454 to 643
   * - ``kf_lane``, ``clk``, mean
     - 372
     - 276
     - 224
   * - ``kf_lane``, earliest to latest (Liberty views)
     - 337 to 436
     - 249 to 331
     - 199 to 273


Port budgets
============

The time allowed outside the block is counted from the mean clock arrival at the
block's port registers, for inputs and outputs alike, so that a change of the
insertion delay does not change the budget. The block's constraints take a
``BUFx4`` driver on every input and a 10 fF load on every output.

.. list-table::
   :header-rows: 1
   :widths: 42 18 40

   * - ports
     - clock
     - outside the block (max), both directions
   * - ``cand_*``
     - ``core_clk``
     - 470 ps
   * - ``stub_*``
     - ``core_clk``
     - 590 ps
   * - ``track_*``
     - ``core_clk``
     - 530 ps
   * - ``axi_*``
     - ``ctrl_clk``
     - 1,180 ps of 2,353 ps
   * - ``ctrl_phase``, ``mbist_done``, ``mbist_fail``
     - ``core_clk``
     - 588 ps (outputs from flip-flops)
   * - ``scan_in``, ``scan_out``
     - ``scan_clk``
     - 4,000 ps of 10,000 ps in shift
   * - ``core_rst_n``, ``ctrl_rst_n``, ``mbist_start``
     - none
     - asynchronous, synchronized inside, at most 1,176 ps from the pin to
       its first synchronizer stage
   * - ``test_mode``, ``scan_en``, ``mbist_mode``
     - none
     - static in each mode

The minimum delay outside is 0 for every clocked port. In the sign-off run on the first ECO pass of
the closure-10 top every port register is within the 58.8 ps of the mean that
sign-off allows, at every mode and corner; the closure-8 top's return-unit
output registers had been up to 154.2 ps after it. Every port register of the
lane is within it (53.2 ps at most, closure-9).


Resets
======

``core_rst_n`` and ``ctrl_rst_n`` are asynchronous, active low, and must each be
held low for at least eight core cycles with the clock running. At power-up both
are asserted together, which also resets the control clock divider. Either one
can later be pulsed alone: a core reset empties the data path and keeps the
control registers, and a control reset returns the registers to their reset
values while traffic goes on. While a domain is in reset its ready outputs are
low, and the sources should follow the ready outputs after a reset rather than
count cycles.


Test modes
==========

The block has three modes, each with its own constraints in the hand-off:
``func``, ``shift`` and ``mbist``. ``test_mode`` and ``scan_en`` are low in
``func`` and ``mbist``, and ``mbist_mode`` is low in ``func`` and ``shift``.

Scan shift runs at 100 MHz with ``test_mode`` and ``scan_en`` high.
``test_mode`` opens every clock gate. There are 56 chains on ``scan_in[55:0]``
and ``scan_out[55:0]``:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - chains
     - through
     - flip-flops per chain
   * - 12k to 12k+11
     - lane k (``u_lane0`` to ``u_lane3``)
     - at most 1,140 (13,670 in the lane's 12 chains), with a lockup latch
       where the chain leaves the lane
   * - 48 to 55
     - the top's own logic
     - at most 982

The figures are those of the final netlists of the closure-9 lane and the
closure-10 top (``make scan-shift-lane`` and ``make scan-shift-top``). A load
or unload of the longest chain takes 1,140 shift cycles, 11.4 us at 100 MHz. ``make scan-shift-lane`` and ``make scan-shift-top`` shift a pattern
through every chain of the final netlists.

For the memory test, stop both input streams, wait until the last event has left
on ``track_``, and raise ``mbist_mode``. At least three core cycles later, raise
``mbist_start`` and hold it high for at least two core cycles, because each pin
has a synchronizer of its own and an earlier start may be ignored.
March C- then runs on all 26 macros in parallel at the core clock, and
``mbist_done`` rises 2,579 core cycles (3.0 us) after ``mbist_start`` rises (the
bench's ``mbist`` run on the netlist). ``mbist_fail`` is then the result, which
can also be read in ``MBIST_STATUS``. Lowering ``mbist_mode`` clears both. A
core reset then comes before new traffic, and the control registers keep their
values through the test and the reset.

The bench's ``mbist`` and ``mbist_fault`` runs pass on the final netlists of
both levels in the sign-off command's gate-level simulation, from three random
starts and from all ones (the lane's sign-off run of closure-9 and the top's
sign-off run of closure-10).
``make mbist-final`` prints those results and fails unless the sign-off run
judged the database that is handed off; on the closure-9 lane and the
closure-10 top it passes (``mbist`` and ``mbist_fault`` from three random
starts and all ones at each level).


Power and IR drop
=================

The power at full load, quarter load and idle of each level and of the whole
block is in ``doc/power.rst``.

The static drop limit is 3% per rail at 1.25 times the workload power, that is
2.4% at the workload power, shared as 1.9% in the top grid and 0.5% inside a
lane. The chip's bumps and package are taken as ideal, so their own drop must
fit the chip's budget outside these figures.

.. list-table:: Static drop at the workload power (sign-off ``ir`` check)
   :header-rows: 1
   :widths: 16 14 16 54

   * - level
     - net
     - worst drop
     - where, and run
   * - ``kf_lane``
     - VDD
     - 1.82 mV, 0.259%
     - the r-z register file's pins on the west edge (sign-off run of
       closure-7 on the lane's ECO final database, grid of commit d13c6e5,
       fed where the top's M7 straps cross the lane's M6 straps); the r-phi
       register file next, at 0.247%
   * - ``kf_lane``
     - VSS
     - 2.25 mV, 0.321%
     - the same register file; the r-phi register file next, at 0.300%
   * - ``opaleye_kf``
     - VDD
     - 8.99 mV, 1.28%
     - a stub bank in the east arm, at (246.7, 175.5) um (sign-off run of
       closure-10 on the top's final database, fed at the bump mesh, each
       lane drawing its own run's power)
   * - ``opaleye_kf``
     - VSS
     - 10.4 mV, 1.49%
     - a stub bank in the west arm, at (82.0, 175.2) um, the same run

Both levels are within their shares: the lane at 0.321% (closure-7 and closure-9), the top
at 1.49% (closure-8 and closure-10), 1.81% VSS for the two added against 2.4%. ``make
ir-pictures`` draws the drop map of each level and lists its worst instances
from the sign-off run's outputs.

.. image:: pictures/kf_lane_ir.png

The lane's drop map of its sign-off run of closure-9 (``scripts/ir_picture.py``
as ``make ir-pictures`` runs it, on that run's outputs; closure-7's run gave
the same figures): the worst spots on
the west edge are the r-z and r-phi register files.

.. image:: pictures/opaleye_kf_ir.png

The top's drop map of its sign-off run of closure-10 (``make ir-pictures`` on
that run's outputs): the worst spots are the stub banks in the arms, which
draw the specification's per-macro power, so the map is an estimate; the lanes
(grey) enter as blocks drawing their own run's power.


Estimates
=========

The SRAM macros have no characterized power and only typical timing views. Every
figure that rests on them is an estimate:

- the SRAM power in ``doc/power.rst``, taken as the specification's figure per
  macro at its access rate, and every total that includes it;
- the static drop figures and pictures, which rest on the sign-off command's
  power, in which the SRAMs carry the figures that the sign-off configuration
  gives them;
- every timing arc through an SRAM in the Liberty views, and the slack of paths
  through the SRAMs, which come from typical-only views derated by 10% at every
  corner.

At the top each lane enters the drop analysis as one block, drawing the power of
its own sign-off run at its centre, and its timing from the lane's Liberty view
rather than its netlist. ``make flat-timing`` times both netlists together.
