Closure, sixth run
==================

This run split the ECO into two sessions, found why the top's ECO adds
about 4,000 hold buffers and why their reroute stalls, moved the top's hold
repair ahead of routing, and tried one more lane grid for the lane's static
drop. The top was built on the lane views of closure-5 (the lane ECO of
commit fcbe9ca, ``build/kf_lane/views``), so its figures hold for that lane.

ECO in two sessions
-------------------

``flow/eco.tcl`` now ends with its placed and globally routed database
(``eco/5_1_grt.odb``), and ``flow/eco_route.tcl`` routes it in a session of
its own: the nets that the ECO changed first, and every signal net where that
stops (commit a9561ab). A trial ran both on a copy of the closure-5 top (the
base final database of that run, on the closure-4 lane views), six threads:

- ECO: 387 slew fixes (172 resized, 186 buffers); the hold repair reports
  716 hold buffers (RSZ-0032), while the count by master that the ECO now
  prints lists 3,737 new BUFx2_ASAP7_75t_R among its 3,924 new cells, the
  count that closure-5 could not explain. The two counts were not
  reconciled.
- The incremental route stopped on DRT-1231 at
  ``u_axi/g_cfg[17].word[4]$_SDFFE_PN0P_/SE`` as in closure-5.
- The full route in the session of its own went 23,895, 6,166, 4,709, 1,360,
  1,115, 1,002, 964 and 944 violations in its first eight passes and was
  stopped there (55 minutes). The flow's own route of the same top had gone
  from 19,199 to 0 in eight passes. The session was not the cause.

Where the hold buffers go
-------------------------

A script binned the ECO's new cells of that trial by 20 um squares: 1,110 of
3,778 stood in the square x 0 to 20 um, y 160 to 180 um, and 551 in the one
above, at the west edge where the candidate and stub streams enter. Walking
back from each buffer there to its driver: 738 on ``cand_data`` ports, 320
on ``stub_data`` ports, 520 behind the flow's input buffers, 59 in the
candidate port's own logic.

The input registers of these streams capture late against the reference of
their port budgets. The port budgets count from the register whose clock
arrival is nearest the mean of all the top's registers (the sign-off's own
SDC procedure ``at_mean_arrival``); on the top of this run that mean is
901.7 ps at SS and 509.9 ps at FF over 7,510 registers, midway between early
and late, and the register chosen is ``u_clock/lane_clock_on[2]``. With 5%
OCV, the hold path of ``cand_data[5]`` starts at that register's early
arrival, 824.2 ps at SS, and the input register ``in_data[5]`` captures at
its late arrival, about 966 ps: the port registers of the input unit sit at
966.5 ps on average (late), the return unit's output registers at 1,012.6 to
1,023.8 ps. No common clock path is credited between an input delay's
reference pin and the capturing register, so each of the about 1,000 input
bits needs some 120 ps of hold delay, four to five BUFx2.

The flow had left most of this to the ECO: the tree stage's repair
(``repair_timing`` with the top's ``-max_iterations 100``) made one pass over
2,153 endpoints, inserted 2,572 buffers and stopped at -124.4 ps, held at
``u_mbist/u_start_sync/stage1$_DFF_P_/SI``; the stage after global routing
repairs setup only. The ECO then found 1,800 endpoints at -127.7 ps on the
routed top and added 4,105 buffers.

Hold repaired in the tree stage
-------------------------------

``flow/post_cts.tcl`` now runs a hold-only ``repair_timing -hold -hold_margin
15`` after the stage's repair where the level sets
``OPALEYE_CTS_HOLD_MARGIN`` (the top does). In a build of its own (copy of the
repository with this change, the top's place stage of this run, four
threads): the second repair found 358 endpoints and added 1,353 buffers,
hold +15.0 ps and setup -17.7 ps on the placement estimate (the same setup as
before), 3,925 hold buffers in the stage.

Top build of this run
---------------------

The top of this run was built from a copy of the repository at commit
710b6e3 and later (a build folder of its own, since the top's settings are
inputs of every stage), on the lane views of closure-5, with four threads
for its stages and six for its ECO:

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - figures
   * - tree (from the place stage of this run's first build, commit a9561ab)
     - 8.6 min
     - 2,572 and then 1,353 hold buffers; setup -17.7 ps, hold +15.0 ps on the placement estimate
   * - global routing
     - 14.2 min
     - no overflow, 622,693 um
   * - detailed routing
     - 46.7 min
     - 19,560, 3,737, 2,911, 94, 16, 16, 0 violations
   * - final
     - 3.7 min
     -
   * - ECO (commit 920adbc)
     - 9.7 min
     - 471 slew violations (185 resized, 254 buffers), 1,691 hold endpoints and 1,170 HB4xp67, 16 empty leaf buffers removed, 3,013 changed nets, 1,419 new cells; flow view setup +17.3 ps, hold +14.0 ps; global route of every net without overflow, 638,138 um
   * - ECO route (full)
     - 34.9 min
     - 19,866, 3,652, 3,085, 137, 9, 1, 1, 0 violations
   * - ECO final and views
     - 5.5 min
     -

The first build of this run (commit a9561ab, the main build folder, six
threads) had reached the final stage in 59 minutes (route 35.1 minutes,
19,199 to 0 violations in eight passes); its ECO was the one stopped in the
incremental global route above.

The top's ECO on that database
------------------------------

The routed top of this build read setup -21.9 ps and hold -135.4 ps in the
ECO's own view (extracted parasitics): the tree stage's estimate had not
held after routing. With the ECO of commit a9561ab, the hold repair found
1,691 endpoints and added 2,695 BUFx2 (hold +14.0 ps, setup +5.4 ps), 4,688
nets to route again, and its incremental global route then ran for over 20
minutes in the maze router (a backtrace showed
``FastRouteCore::mazeRouteMSMD`` under ``GlobalRouter::endIncremental``)
and was stopped; an ECO with 4,105 buffers on the build without the tree
stage's second repair had run in it for over 80 minutes.

Four changes to ``flow/eco.tcl`` followed, the first two as settings of the
top (``flow/opaleye_kf/config.mk``):

- ``OPALEYE_ECO_HOLD_CELLS``: the hold repair may take the kit's hold
  buffers (``HB*xp67_ASAP7_75t_R``), which the flow's don't-use list keeps
  out with the other weak cells. The same repair then took 1,170
  HB4xp67 instead of 2,695 BUFx2 (hold +14.0 ps, setup +17.3 ps).
- ``OPALEYE_ECO_GLOBAL_ROUTE=full``: every signal net is routed again in
  global routing (the stage's layer settings and 30 passes, overflow kept),
  and ``flow/eco_route.tcl`` then routes every net, as the flow's own
  stages do. The global route took minutes and ended without overflow.
- The pin access pass of the flow's global-routing stage runs before that
  global route.
- A leaf buffer whose registers the ECO has all hung one buffer up (the port
  registers of the return unit's output and held data) drives nothing, and
  the detailed router stopped on its output pin (DRT-0222 on 16 such
  buffers); it is now removed with its net.

Lane grid
---------

The lane's drop of closure-5 (0.693% VDD, 0.725% VSS against 0.5%) was probed
again on the lane's final database of closure-5, its grid laid again from a
variant of ``flow/pdn_lane.tcl`` and ``analyze_power_grid`` fed at the M7
crossings. Where the variant changes the lane's M6 straps, the feed points
were written again by ``scripts/bumps.py`` from a lane abstract of that grid.

.. list-table::
   :header-rows: 1

   * - grid (lane M5 straps from / M6 pitch / register-file M5 width at 1.08 um)
     - VDD
     - VSS
     - worst node
   * - 0.3 um / 5.4 um / 0.12 um (as built)
     - 0.69%
     - 0.72%
     - ``u_rz_file`` macro, then cells at the rail ends east of it
   * - the same, feeds doubled in x (M7 pairs every 5.4 um)
     - 0.65%
     -
     -
   * - 0.3 / 5.4 / 0.216
     - 0.52%
     - 0.51%
     -
   * - 0.3 / 5.4 / 0.312
     - 0.52%
     - 0.51%
     -
   * - 0.3 / 2.7 / 0.216, feeds of its own abstract
     - 0.57%
     - 0.46%
     - ``macro_clkbuf_3`` at the rail end east of ``u_rz_file``
   * - 4.2 / 2.7 / 0.216, feeds of its own abstract
     - 0.42%
     - 0.32%
     - ``macro_clkbuf_2`` east of ``u_rphi_file``
   * - 2.1 / 2.7 / 0.216, the same feeds
     - 0.64%
     - 0.47%
     - ``macro_clkbuf_1`` east of a list register file (next strap 3.5 um away)

Wider register-file straps lower the macros' own nodes; the rest of the drop
is at the rail ends beside the halos, where the memories' clock buffers
stand, and follows the distance from the halo edge to the next lane M5 strap.

The lane was rebuilt with the 4.2 / 2.7 / 0.216 grid (copy of the repository,
six threads). Global routing after the tree ended without overflow after 12
extra passes (13 for the grid of closure-4), and the repair after it took
2,296 s (185 s in closure-4) for 323 hold buffers; its incremental route then
stopped on GRT-0232 with 36 overflowing squares, all in x 150.5 to 152.8 um,
y 0 to 9.1 um: the south-east pin corner, where this grid puts an M5 strap
pair at x 151.1 um (closure-4's at 152.6 um) and where closure-5's M5 grid of
2.7 um had overflowed as well. The lane grid of the flow stays that of
closure-4.

The rail ends themselves were probed next: in the variants above the worst
pins were the memories' clock buffers (BUFx8, switching every cycle) at the
first site beyond the halos, fed along the rails from the next M5 strap 2.4
to 3.9 um away. With those four buffers moved onto the first lane M5 strap
beyond the halo (x 12.0 um) in the probe's database:

.. list-table::
   :header-rows: 1

   * - grid (lane M5 straps from / M6 pitch / register-file M5 width)
     - VDD
     - VSS
   * - 0.3 / 5.4 / 0.12 (as built)
     - 0.69%
     - 0.72%
   * - 0.3 / 5.4 / 0.216
     - 0.43%
     - 0.50%
   * - 0.3 / 2.7 / 0.216, feeds of its own abstract
     - 0.32%
     - 0.32%

The last grid keeps the lane's M5 straps where closure-4 had them, so the pin
corner keeps its routing, and M6 is above the lane's routing layers (the top
routes over the lane on M6 between the straps, now half as many tracks). It
is commit d13c6e5: ``flow/pdn_lane.tcl``, and ``flow/macro_clock.tcl``, which
puts a memory's clock buffer with its middle on the first VDD M5 strap beyond
the halo where the level sets ``OPALEYE_MACRO_CLOCK_ON_STRAP`` (the lane
does; the top's memories keep their buffers where they were). The lane's
feed points were written again from the new abstract (1,786).

A lane was rebuilt on it from a copy of the repository (six threads; the
synthesis of this run's first lane attempt): floorplan 1.7 min, global
placement 4.7, placement 1.6, tree 2.5 (the four clock buffers at x 11.9 to
12.7 um), global routing 40.3 min (no overflow after 13 extra passes, 201 hold
buffers, the repair 1,667 s), detailed routing 85.1 min (21,379, 1,788,
1,041, 38, 7, 7, 0 violations), final 4.4 min. ``make lane-ci`` on its
placement passed. ``signoff run`` of a copy of the lane's configuration that
names the base final database, ``--only ir``: 0.26% VDD (1.82 mV) and 0.32%
VSS (2.25 mV) against 0.5%, fed at 886 and 900 points. Its ECO, views and
full sign-off run were not run in this session, nor the top on its views.

Top sign-off run
----------------

``signoff run signoff/opaleye_kf.toml -j 10 --record`` on the ECO's final
database of the top build above (its copy of the repository, with the lane
views and the lane's sign-off run of closure-5), 37.6 minutes: SIGNOFF FAIL
with 24 checks passed (placement, size, grid, structure, design, equiv,
crossings, parasitics, corners, bench, macros, constrained, exceptions, sdc,
gatesim 22 of 22, routing, power 274.6 mW, coverage, ir 1.44% VDD / 1.56%
VSS, lvs, mutants, rtl, drc on 260 of 1,296 windows, goals).

.. list-table::
   :header-rows: 1

   * - check
     - closure-6, after the ECO
     - closure-5, before the ECO (selected checks)
   * - setup
     - -150.6 ps at SS on 7 of 17,650 endpoints, ``u_lane3/bank_addr[3]`` into ``u_stub_store/read_valid[3]`` (the lane's output arc 0.602 ns, then three BUFx2 wire buffers of the ECO at 0.17 ns of slew)
     - -2.5 ps on 1
   * - hold
     - -10.9 ps at SS on 1, -59.0 ps at FF on 107 (125 in shift), the return unit's scan paths ``entry_data[86]`` QN into ``entry_data[126]`` SI
     - -90.6 ps at FF on 1,110
   * - slew
     - 88 pins at SS (worst 0.578 ns), 22 at TT, 15 at FF
     - 31 at SS
   * - capacitance
     - 1 pin, the HB4xp67 ``hold11602`` at 24.6 fF against 23.04 fF
     - none
   * - clock slew at TT
     - 105.9 ps on 232 of 7,903 pins (``u_return/held_data[9]``)
     - 24.0 ps
   * - port skew at SS
     - 117.1 ps on 121 of 371 port registers (mean 911.5 ps)
     - 104.3 ps on 1 of 371

The ECO's view had read setup +17.3 ps and hold +14.0 ps. Two of its steps
made the clock worse: its port-register step measures the registers' arrival
against the mean of the 617 registers that ``flow/port_registers.tcl``
counts (982.9 ps at SS), not the 371 that sign-off counts, and hung about 120
registers of the return unit's output and held data one buffer up; the nets
they joined had driven eight leaf buffers each and now drive their registers
directly, hence the clock slew. The hold buffers are weak cells, and one of
them drives more than its Liberty allows. ``make physical-checks``, ``make
flat-timing``, the scan shift and the hand-off were not run on this top.

The pending rows were written again from these figures, and ``signoff run
signoff/opaleye_kf.toml --only slack,clocks,electrical`` on the same database
with them (``--out build/signoff/top_rows``) reported all three checks OPEN:
every failing item has its row.

A rehearsal of ``.ci/run`` on a clone of commit d13c6e5 with an empty HOME and
an empty build folder passed in 13 minutes 56 seconds.
