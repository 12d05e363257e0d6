Closure, tenth run
==================

The build folder of closure-9 was still in place: the lane of closure-9
(signed off, its views and its sign-off output) and the top's second
closure-9 build through detailed routing. This run gives the top's clock a
different structure where closure-9 found its cause, builds the top on the
closure-9 lane's final views to its views, and takes it through sign-off.

Cause, from closure-9
---------------------

In the second closure-9 build the return unit's output registers
(``track_data``, at the east end of the east arm beside the ``track_`` pins)
stood 92.7 ps after the clock's mean at global route. Their clock gates hung
on the unit's one ungated root in the spine, behind that root's delay string
(eight BUFx4 of the tree stage), and then on a chain of its own across the
arm's stub banks. The global route of that chain's nets, read from the
database's guides (a script of this run's, not committed), took a 22 um net
from x = 213.5 to 236.0 um as a staircase on M6 and M7 over the south-east
lane, down to y = 138.5 um and back: the banks fill the arm's height (21.6 of
24.8 um), they block M1 to M4, and M6 above them carries the arm's other
east-west nets. So the chain's nets took 18 to 21 fF where the tree stage,
on placement estimates, had counted 5 fF, and the output registers came 90
ps late. The tree stage had balanced them; the late part had no delay of its
own that a later step could take back, since its delay string was shared
with the rest of the unit.

Changes
-------

- Commit 16861b4: far-spread clock gates are cloned before the trunk's
  branch ends are placed, and each unit's ungated loads are then split by
  place (a gate standing at the middle of the registers below it) into parts
  within ``OPALEYE_UNGATED_ROOT_SPAN`` = 100 um, as the cluster trees split
  registers; each part with at least 8 registers below it gets a trunk
  branch, a root and a delay string of its own. In this run the return
  unit's loads (with those of the small units that join it) went to five
  roots: 1,847 registers at the junction, 350 at the east end of the east
  arm (the output and held gates and the far entry-gate clones), 227 in the
  south spine, 27 and 22 elsewhere.
- Commit 16861b4: ``flow/clock_rebalance.tcl``, run once by the top's
  global-route stage right after its first full pass
  (``pre_global_route_top.tcl``, ``OPALEYE_CLOCK_REBALANCE``), times the
  clock on the global routes' parasitics, compares each unit root's
  registers with the lanes' registers as the tree stage does (at SS and FF,
  counted in the least squares), and moves each unit root's delay string by
  whole buffers, out of it where the unit is late and into it where early;
  the changed nets are routed again incrementally. The balance procedures
  that the tree stage and this step share moved to
  ``flow/clock_balance.tcl``.
- Commit dcb0356: the step finds the lane lockups' delay strings, which the
  tree stage put ahead of the lockups' own buffer.

Top build
---------

``make top-views`` on the closure-9 lane's final views (stages at eight
threads). The netlist to placement ran again (their settings include
``pre_global_route_top.tcl``). Two earlier starts of the same build are not
in the table: the global-route stage of commit 16861b4 stopped in its repair
on EST-0104 ("inconsistent parasitics state": ``global_connect`` had marked
the supply nets stale, and an estimate on global routes does not clear
them), and a second start with an estimate on placement after
``global_connect`` (trial on the tree-stage database first: the repair then
ran) went through global routing but was stopped in detailed routing when
its balance step was seen to count the lane lockups' strings as none
(commit dcb0356). Both measured the same tree stage as the table.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - figures
   * - netlist, synthesis, floorplan, global placement, placement
     - 1.0, 0.3, 1.9, 3.2, 1.1 min
     -
   * - tree
     - 6.4 min
     - 62 gate clones, 14 trunk branches; port registers within 83.9 ps of
       the clock's mean at SS and 13.3 ps at FF on placement parasitics
   * - global routing with the balance step
     - 7.9 min
     - before the step: latest register 1,063.1 ps against a mean of 891.8
       ps at SS, port registers within 97.7 ps (SS) and 70.8 ps (FF); the
       east root 109.9 ps late at SS (4 buffers out), the lane lockups 46.8
       to 72.7 ps late at SS (1 or 2 out each), 3 buffers in elsewhere;
       after: latest 962.7 ps, mean 889.1 ps, port registers within 32.4 ps
       (SS) and 35.0 ps (FF); no overflow (14.35% of the resources); setup
       +1.3 ps after repair
   * - detailed routing
     - 38.8 min
     - 20,255 violations in the first pass, 0 at the end (peak 10.8 GB)
   * - final
     - 3.8 min
     -
   * - first ECO pass (scripts of commit dcb0356)
     - 11.2 min
     - the sign-off modes' sessions: hold -47.84 ps at FF in func and
       mbist (222 endpoints under the 5 ps margin), -47.84 ps at FF and
       -35.54 ps at SS in shift; in the ECO's own view setup -22.90 to
       +10.66 ps (the held gate clone's enable, +18.8 ps after its
       repair), hold -427.37 to -19.44 ps (``u_axi/axi_rdata``); 29 delay
       cells for the modes' hold (none left); 438 slew pins repaired (237
       buffers, 177 cells resized); 1,405 new cells, 3,048 nets to route
       again, the legalizer's largest move 67.5 um; no port register
       moved (all 497 within the step's bound of the clock's mean); four
       return-entry registers left with 65.9 to 81.4 ps of clock slew at
       SS, 23.0 to 24.0 um from their leaf across a stub bank (commit
       f4e566f moves such registers in the second pass)
   * - first ECO pass, route and final
     - 37.1, 3.6 min
     - every net routed again (the first pass's global routing is the full
       one): 21,093 violations in the first pass, 0 at the end
   * - second ECO pass (scripts of commit f4e566f)
     - 3.4 min
     - the sign-off modes' sessions: hold -31.39 ps at FF in every mode
       (27 endpoints under the margin), +24.18 ps at SS; in the ECO's own
       view setup -131.47 ps before its repairs (-66.7 ps once the slew
       repair had run; ``u_axi/write_address_held``) to +8.14 ps, hold
       -64.96 ps (``u_axi/axi_rdata[3]``) to +14.00 ps with 215 hold
       buffers; the four registers across a stub bank moved to their leaf
       (55.3 to 75.5 ps of clock slew at SS before; one more, of lane 3's
       entries, came over the bound in this pass); 50 input ports given a
       port buffer; 365 new cells, 853 nets to route again,
       the legalizer's largest move 71.6 um; four pins left over the slew
       limit in the view, worst ``u_stub_store/place6204/A`` at 362.6 ps
       against 320 ps
   * - second ECO pass, route
     - 96.1 min
     - the incremental route met pins without access twice (a mask
       register's scan enable, a stub input register's data pin); each time
       the wires of that pin's cell were taken away and the route started
       again, and the third start ended at 3,369 violations after 53 min;
       the make rule's full reroute then went from 21,775 violations in its
       first pass to 0
   * - second ECO pass, final, views
     - 4.0, 1.6 min
     -

Sign-off of the first ECO pass
------------------------------

While the second pass routed, the full sign-off ran on the first pass's
final database (``signoff run signoff/opaleye_kf.toml -j 6`` in a clone whose
configuration names a copy of ``eco1/6_final.odb`` and its GDS, with its own
output folder, signoff 1.6d; not recorded, since the flow's final database is
the second pass's). Its checks:

- **Clocks: port skew passes** at every mode and corner (sign-off: "nothing
  fails under the pending row ``opaleye_kf:clocks:port_skew/*``"); closure-8's
  run 2 had 154.2 ps at SS on the return unit's 120 output registers. Clock
  slew 65.0 ps at TT on one pin against 60 ps,
  ``u_return/g_lane[1].g_entry[0].entry_data[21]``, one of the four
  registers across a stub bank from their leaf that the second pass moves.
- Slack: setup -569.1 ps at SS on 69 of 17,712 endpoints: the AXI input
  ports (worst ``axi_awvalid`` into ``u_axi/write_address_held``, the
  others -549 ps and less), lanes 1 to 3 into the stub store's
  ``read_valid`` (-131.5, -131.4 and -3.8 ps) and ``track_ready`` into the
  return unit's output and held gate clones (-27.1 and -20.2 ps); -7.8 ps
  at TT on 3, met at FF; hold -31.4 ps at FF on 6 of 17,765
  endpoints and -10.8 ps at TT on 2, in every mode (``u_mbist/mbist_addr``
  into the ``op_addr`` registers of two stub bank collars of lane 1), met at
  SS. The return unit's held-to-output paths, closure-8's worst hold, are
  not among the reported misses.
- Electrical: slew 31 pins over at SS (worst ``place6120/A`` at 0.525 ns
  against 0.32 ns), 9 at TT and 4 at FF (a stub bank collar's input, 0.347
  and 0.336 ns); **capacitance passes** ("nothing fails under the pending
  row ... capacitance").
- Passed: placement, size, structure, grid, design, equiv, crossings, bench,
  parasitics, corners, macros, routing, power, LVS, IR (1.28% VDD, 1.49% VSS
  at the workload power, against the top's 1.9% share), coverage, gatesim
  22 of 22 (``mbist`` and ``mbist_fault`` on this netlist among them),
  exceptions, constrained, sdc, mutants (2 of 2 items; it noted a surviving
  mutant, ``u_clock.force_on`` stuck at 1 in ``rtl/opaleye_clock_root.sv``,
  which keeps the root clock gates open and changes no output: no bench
  check sees the root gates close in idle).
- The run was stopped in its drc (156 of 260 windows) when the second
  pass's final database was ready, to give the final run the cores; drc,
  rtl, levels, goals, faults and record did not report.

Sign-off of the final database
------------------------------

``signoff run signoff/opaleye_kf.toml -j 10 --record`` on the final database
of the second ECO pass (signoff 1.6d, 41 min), beside ``make
physical-checks``, ``make scan-shift-top`` and ``make flat-timing``:
**SIGNOFF FAIL**, 25 checks passed; failed: clocks, only on its two pending
rows that had nothing under them; open: drc, slack, electrical.

- **Clocks pass** but for the two pending rows that now have nothing under
  them: port skew within 58.8 ps and clock slew within 60 ps at every mode
  and corner; both rows left ``signoff/pending``.
- Slack: setup -545.0 ps at SS on 76 of 17,712 endpoints in func and mbist,
  met at TT and FF. The AXI input ports into ``u_axi`` (worst
  ``axi_araddr[6]`` into ``u_axi/axi_rdata[12]``: ten HB4xp67 hold buffers
  on the path, about 1.0 ns at SS); the return unit's ``held_data`` (-165.3,
  -139.0, -73.5 ps); a stub bank collar's ``op_valid`` (-131.0 ps);
  ``u_stub_store/read_valid[3]`` from lane 3 (-96.9 ps). Hold -1.4 ps at FF
  on one endpoint in every mode (``u_mbist/mbist_addr[0]`` into a stub bank
  collar's ``op_addr[0]``), met at SS and TT.
- Electrical: slew 80 pins over at SS, 67 at TT, 54 at FF, worst
  ``u_return/g_lane[3].g_entry[1].entry_data[21]`` D at 1.221 ns at SS (the
  second pass moved four such registers to their clock leaf, about 22 um
  from where their shared data nets had been placed, and timed those nets on
  placement estimates); capacitance 5 pins over, worst ``hold11400/Y`` (an
  HB4xp67) at 51.2 fF against 23.04 fF.
- Passed: lock, placement, size, design, structure, grid, equiv,
  parasitics, corners, crossings, bench, macros, power (275.4 mW, each lane
  at its own run's 55.39 mW), gatesim 22 of 22 (``mbist`` and
  ``mbist_fault`` on the final netlist among them), exceptions,
  constrained, sdc, routing, IR (1.28% VDD at a stub bank in
  the east arm, 1.49% VSS at one in the west arm), coverage, LVS, mutants
  (the same surviving mutant noted as in the run on the first pass), rtl,
  levels, goals; not applicable: frozen, antenna, rebuilt, faults, record
  (16 figures written to ``runs/signoff.csv``).
- DRC: 3 of 4 items passed; M4.W.3 on 658 markers (260 of 1,296 windows),
  the ``tool:`` row; ``make drc-nested`` on this run's markers passes (658
  markers, all on the 472 M4 supply pins of the 16 nested register files).

The AXI hold buffers: the first ECO pass began its hold repair at -427.4 ps
on ``u_axi/axi_rdata`` in its own view and put hold buffers on the AXI
input paths. The global-route balance step's figures show the control
clock's gate subtree 67.6 ps before the lanes' registers at SS and 92.7 ps
after them at FF, which no whole count of buffers at its root corrects at
both corners; inputs into the control clock's registers then need hold
delay at FF that costs setup at SS. This reading was not proven by a
timing report of the hold paths in this run.

The project's own checks on the final databases: ``make physical-checks``
(its make rule fixed in commit 9de047e) gives 99.91% of 62,535 flops
gated, SLVT 2.05% of instances (the top's own 18.41%), the top at 55.1%
starting and 60.1% final utilization, and fails on the same two plain
channels as closure-8 (the ``plain_channels`` row); ``make scan-shift-top``
passes (56 chains, 62,535 flops, longest 1,140); ``make flat-timing`` (both
netlists with each lane copy's parasitics, every mode at SS and FF) fails:
setup -545.0 ps at SS in func and mbist (the AXI inputs), out of the lanes
setup -65.1 ps at SS, hold -15.8 ps at SS and -11.4 ps at FF in every mode,
all on paths out of the lanes; into the lanes setup +197.0 ps and hold
+115.1 ps at SS (+499.1 and +70.1 ps at FF). The closure-5 top with the
closure-4 lane had out-of-lane hold -111.7 ps at SS.

After the sign-off: ``make mbist-final`` passes (the ``mbist`` and
``mbist_fault`` gatesim runs of the closure-9 lane's and this top's sign-off
runs, each run judging the database that is handed off), and ``make
ir-pictures`` drew the drop maps of both levels from their sign-off runs
(top: 8.99 mV, 1.284% VDD and 10.42 mV, 1.488% VSS at stub banks; the
picture is committed as ``doc/pictures/opaleye_kf_ir.png``).

The ``tool:`` row (M4.W.3)
--------------------------

Sign-off's drc was run again with signoff 1.6d on the final database of the
first closure-9 top (the copy that closure-9's retry had used, in a clone
whose configuration names it; ``signoff run signoff/opaleye_kf.toml --only
drc -j 6`` with its own output folder), to its end this time: 260 of the
die's 1,296 windows in 39 min, 3 of its 4 items passed, and M4.W.3 failed
with the same 658 markers. The row stays a ``tool:`` row, and ``make
drc-nested`` stands in.

CI
--

Rehearsals of ``.ci/run`` on clones (``env -i`` with an empty HOME and an
empty build folder): commit dcb0356 passed in 863 s beside the top's
detailed routing, commit 9de047e in 1,197 s beside the top's sign-off run.

Next
----

- The control clock's gate subtree: 67.6 ps early at SS and 92.7 ps late at
  FF against the lanes' registers on the global routes; bring SS and FF
  together there (or give its inputs budgets that need no hold delay), so
  that the AXI inputs carry no hold buffers that cost 0.55 ns at SS.
- The ECO's register move for clock slew: repair the moved registers' data
  nets in the same pass, or hang a leaf at the far register instead.
- The out-of-lane hold in flat timing (-15.8 ps at SS) and the single hold
  endpoint at FF.
- A bench check that the root clock gates close in idle, for the surviving
  ``force_on`` mutant.
- Then ``make signoff`` from a clean clone in one piece, ``make handoff``,
  ``make ir-pictures``, ``make mbist-final``, ``make power-table`` and
  release 1.0.

