Closure, fourth run
===================

This run rebuilt the lane from an empty build folder with the committed flow,
ran its ECO at a new hold margin, and redesigned the top's clock below the
unit roots. The top's trials ran at three to five threads in build folders of
their own, from copies of the checkout, on the top synthesized and placed in
trial A against the views of this run's lane tree stage (``make
lane-views-cts``), and each changed only the tree stage. Figures at the tree
stage are the stage's own report after its repair (``post_cts_top.tcl`` and
``repair_timing``); figures at global routing are those of ``flow/grt_probe.tcl``
on the tree database; "after repair" counts the hold endpoints that still
fail on the stage's database with placement parasitics
(``report_checks``-style paths at both corners, read by a trial script).

Lane from an empty build folder
-------------------------------

``make lane-final FLOW_CORES=8`` (commit c4a22dc, flow unchanged since
closure-2 but for the ECO) took 2.9 minutes to synthesize, 1.3 to lay the
floorplan, 4.7 to place, 1.7 for the tree stage (1,398 hold buffers), 40.7
for global routing with its repair (setup -14.6 ps at the start, 271 hold
endpoints), 54.4 for detailed routing (21,407 violations after the first
pass, none after the last) and 3.5 for the final stage. The first pass's
count is the same as in closure-1: the router repeats at a fixed thread count.

Lane ECO at a 14 ps hold margin
-------------------------------

``flow/eco.tcl`` now repairs hold to 14 ps: sign-off's extraction read hold
6.5 to 10 ps below the flow's view in closure-1 and closure-2, 10 ps took 44
buffers (closure-2) and 20 ps about 1,800 whose reroute did not finish
(closure-3). The detailed route of the ECO gets 20 passes for the
incremental route, retries a pin with no access point three times, and where
that fails or leaves violations it destroys every signal wire and routes the
whole lane again along the kept global routes.

The ECO (``make lane-views`` after the final stage, six threads, 60.8
minutes, peak 17.5 GB) read setup +9.2 ps and hold -9.1 ps on the routed
lane, buffered two ports, moved the port registers ``mbist_fail`` and
``mbist_mode_q`` from 467 ps to 410 ps of clock arrival (mean 397.9 ps over
372 port registers) and next to their new leaf buffer, moved one slot-table
register with 115.3 ps of clock slew next to its leaf buffer, repaired 72
slew violations (8 cells resized, 79 buffers in 64 nets, two nets buffered
at their drivers on the extracted view), found no setup violation, and
inserted 161 hold buffers for 173 endpoints. It ended at +14.1 ps setup and
+14.0 ps hold in the flow's view, with 478 nets to route again (244 cells
added). The incremental route ended clean in its first attempt: 2,050, 126,
52, then 1, 1 and 0 violations over six passes in 53.0 minutes, so the full
reroute was not needed. The final stage of the ECO took 3.3 minutes and the
views 1.7.

Lane sign-off
-------------

``signoff run signoff/kf_lane.toml -j 6 --record`` on the ECO's final
database took 20 minutes and ended in SIGNOFF FAIL with 25 checks passed.

.. list-table::
   :header-rows: 1

   * - item
     - closure-2
     - closure-4
   * - setup at SS
     - +14.9 ps
     - +15.2 ps
   * - hold at FF
     - +0.1 ps
     - +6.3 ps
   * - slew at SS
     - 6 pins, worst 0.426 ns
     - 3 pins on one net, worst 0.360 ns
   * - router violations
     - 0
     - 0 (the routing check fails only on the pending row of closure-3, which no longer fails and is removed)
   * - static drop VDD / VSS
     - 0.693% / 0.725%
     - 0.693% / 0.725%
   * - power
     - 55.35 mW
     - 55.36 mW
   * - wire
     - 405,112 um
     - 404,113 um

The other checks pass, among them equiv, LVS, DRC, macros, grid, crossings,
clocks (port skew and clock slew), slack in every mode and corner, gatesim
(22 of 22, ``mbist`` and ``mbist_fault`` among them), bench, coverage and
mutants. The three slew pins are one net: the ECO hung the port register
``mbist_mode_q`` on an earlier leaf and moved it next to that leaf's buffer,
which left it 22 and 50 um from its two loads, and its SDFHx1 output drives
that wire at 0.346 ns; the ECO's slew repair, on estimated wires, did not
buffer it. The drop is the same as before to the microvolt, since the lane's
grid has not changed; its cause is still the path from the register files'
M4 rails to the lane's M6 straps.

Top clock below the unit roots
------------------------------

Run closure-3 found that the top's hold and clock slew come from the tree
builder's trees below the top's clock gates. This run replaced them step by
step; each row is one trial of the tree stage on the same placed top.

.. list-table::
   :header-rows: 1

   * - trial
     - change (each on top of the one before)
     - hold buffers at the tree stage
     - setup / hold after the stage's repair
     - hold endpoints failing after the repair
     - port registers from their mean, SS / FF
     - global routing
   * - A
     - leaf clusters of our own on every gated net of up to 1,024 registers (682 BUFx8)
     - 4,276
     - -110.1 / -107.9 ps
     - 2,660
     - 64.0 / 70.1 ps
     - no overflow, 601.7 mm, -272.0 / -153.3 ps, 48 setup and 2,071 hold endpoints
   * - B
     - a trunk branch and root for each unit with 8 or more loads on the ungated clock (return, reset, input); each gate below a group delayed to the latest of its group or to the lanes' registers
     - 3,629
     - -10.5 / -105.3 ps
     - 1,710
     - 80.3 / 77.1 ps
     - no overflow, 591.2 mm, -55.4 / -151.2 ps, 14 setup and 850 hold endpoints
   * - C
     - clusters of clusters on every gated net (up to four levels, 924 buffers)
     - 2,777
     - -44.5 / -120.2 ps
     - 1,206
     - 61.8 / 39.6 ps
     - no overflow, 589.3 mm, -92.4 / -138.5 ps, 4 setup and 887 hold endpoints
   * - D
     - each gate moved to the middle of its clusters
     - 2,747
     - -44.8 / -110.4 ps
     - 1,786
     - 73.3 / 48.9 ps
     - not run
   * - E
     - every net below the unit roots built here (clusters, then chains of buffers from the driver), the builder only on the lanes' four nets
     - 3,221
     - -13.8 / -95.9 ps
     - not read
     - 120.6 / 68.6 ps
     - not run
   * - F
     - delay strings at the driver's input, LVT delay and tree buffers
     - 2,795
     - -24.9 / -115.0 ps
     - 465
     - 86.0 / 19.3 ps
     - no overflow, 593.1 mm, -149.1 / -143.9 ps, 3 setup and 834 hold endpoints
   * - H
     - chains to a group's gates as long as each needs
     - 2,740
     - -22.5 / -112.5 ps
     - 457
     - 83.6 / 19.5 ps
     - no overflow, 590.4 mm, -83.9 / -152.4 ps, 3 setup and 1,115 hold endpoints

What each step found:

- A. The builder's trees on our leaf clusters still had long wires, and the
  return's entries of lanes 1 and 3 arrived 264 ps after the lanes'
  registers at FF: all the ungated loads (the return's gates among them) hung
  on one root at the south end of the spine. The worst hold was
  ``u_lane1/ret_data[126]`` into an entry register, -161.5 ps.
- B. With a root toward each unit's loads and the gates balanced one by one,
  the lanes' paths into the return's entries fell to -48.5 ps. Inside the
  candidate path 655 endpoints still failed by up to 125 ps: the builder drove
  the gates of one group from one buffer over 57 and 121 ps of wire at FF,
  and its own tree on a net of 1,508 registers spread them over 232 ps.
- C. Trees of clusters gave every register of a net the same number of
  buffers below its gate; the gates of a group then still differed by the
  wires from the builder's trees to them (87 ps at FF from a gate left beside
  its enable logic to its single top cluster).
- D. Moving the gates alone made the group trees longer, and the return's
  entries late again (-66.2 ps): the builder's tree from the group buffer to
  the moved gates had a 121 ps wire.
- E. Building every net below the unit roots as clusters joined to their
  driver by chains of buffers, one every 30 um, left the builder only the
  lanes' four nets. The delay strings at the roots then came out short:
  the delay of one string buffer, measured at the first root that needs one,
  was 53.3 ps at SS there (the string ran along the root's long wire) against
  about 40 elsewhere.
- F. Strings now go in ahead of each root's driver, where each buffer drives
  only the next, and the strings and the trees below the roots are LVT. A
  BUFx4 in LVT is 1.70 times slower at SS than at FF (Liberty, 10 ps slew,
  5.76 fF), near the lanes' own 1.69 (their registers at 921 ps at SS and 545
  ps at FF), against 1.86 in RVT. The top's registers at FF now lie within
  503 to 547 ps, against 454 to 610 ps in A.
- G repeated F with the buffer making folded into one procedure: the same
  figures.
- H. With every chain of a group as long as its longest, the near gates
  waited for the farthest; chains to gates are now as long as each needs.
  The output registers of the return unit (``held_data``) still arrive 67 ps
  after the lanes' registers at SS but on time at FF: the path through their
  gate and its wires scales more than the LVT strings do, and the delay
  counts, which come nearest at both corners together, cannot serve both.
  Port skew at SS stays over the limit of 58.8 ps in the tree stage's own
  estimate.

The failing hold endpoints after F fall into the memories' inputs (the stub
banks' address and the candidate store's write data, up to -104.5 ps), input
ports (``cand_data`` into the input unit, -75 ps; ``scan_in[48]`` into the
MBIST start synchronizer, -123 ps), and a few paths between units; the
lanes' paths into the return unit, which took most of the hold buffers in
closure-3, no longer fail.

Top stage run on the final lane views
------------------------------------

``make -o lane-views top-final FLOW_CORES=5`` (commit c5ec2bc, the views of
this run's lane ECO) built the top from an empty build folder at the 55%
outline: synthesis and placement in 6.6 minutes, the tree stage in 6.2, global
routing with its setup-only repair in 11.5, detailed routing in 46.8 (peak 9.4
GB) and the final stage in 3.4.

- Tree stage: 199 of the 203 nets below the trunk built by
  ``flow/pre_cts_top.tcl`` (1,309 buffers), 285 delay buffers at gates and 482
  at roots; the top's core registers at 827 to 930 ps at SS (mean 855.1 ps,
  port registers within 75.2 ps of it) and 473 to 507 ps at FF (within 17.2
  ps), the lanes' registers at 873.8 and 506.6 ps; 1,915 hold endpoints and
  2,724 hold buffers (5,996 in the stage run of closure-3), setup -21.9 ps
  and hold -121.9 ps after the stage's repair.
- Global routing: no overflow, 603.4 mm.
- Detailed routing: 19,404 violations after the first pass, one left at the
  end (an M2 spacing between ``bank_data[1]`` and a stub bank's pin), 513.1
  mm of wire.

The final stage's database was judged by the sign-off command with a copy of
the configuration that names the base variant's database, in a run of
selected checks (``--only slack,clocks,electrical,routing,ir,grid,corners,
parasitics,sdc,constrained,exceptions,lvs,placement,size,macros``, 16.5
minutes). It is the top before its ECO, so its hold is the tree stage's.

.. list-table::
   :header-rows: 1

   * - item
     - trial T of closure-2 (sign-off without drc)
     - closure-4, final stage before the ECO
   * - setup at SS
     - -100.9 ps, 10 endpoints
     - -13.6 ps, 1 endpoint (the walk gate's enable)
   * - hold at FF
     - -311.3 ps, 2,969 endpoints
     - -182.9 ps, 1,244 endpoints (worst ``u_lane3/bank_addr[3]`` into a stub bank's address)
   * - port skew at SS / TT / FF
     - 377 / 295 / 252 ps
     - 92.6 / 72.3 / 64.0 ps (limit 58.8 ps)
   * - clock slew at TT
     - 423.3 ps
     - passes (60 ps)
   * - slew pins at SS
     - 177
     - 86 (worst 0.451 ns; the memories' clock buffers' inputs at 0.416 ns at TT)
   * - static drop VDD / VSS
     - not run (1,463 clock buffers off the supplies)
     - 1.44% / 1.56% (limit 1.9%), passes
   * - grid
     - 1,463 clock buffers on no supply net
     - passes
   * - routing
     - passes
     - one M2 spacing violation
   * - LVS, macros, placement, size, corners, parasitics, sdc, constrained, exceptions
     - pass
     - pass

The port skew that remains is the return unit's: its entry registers of lane
1 arrive 92.6 ps after the mean at SS and 64.0 ps at FF. The memories' clock
buffers hang on the nearest leaf net of their unit's tree (``post_cts.tcl``),
which is now one of the top's own cluster nets, and its leaf buffer drives
the long wire to them.

The top's ECO (``make -o lane-views top-views``, six threads, started at 19:04)
read setup -19.0 ps and hold -182.9 ps, repaired 402 slew violations (173
cells resized, 202 buffers in 258 nets, four nets buffered at their drivers),
three setup endpoints, and 1,818 hold endpoints with 2,456 hold buffers,
ending at +1.8 ps setup and +14.0 ps hold in the flow's view; legalization
moved cells for 4% of HPWL, and 7,828 nets were to be routed again (4,757
cells added). Its incremental global route was still running, on one thread,
35 minutes later when this record was written, and the run ends with this session; the ECO's database, views and sign-off are not part of this record.

Not done
--------

- The top's ECO to its end, its final stage, views, and a sign-off run of the
  top on the ECO's database (with drc and the function checks); the
  sign-off figures of the top above are of the database before the ECO.
- The lane ECO's fix for the register it moves (buffering its data output),
  and the lane's grid change for its drop; both wait for the next lane
  rebuild, since any lane ECO makes the top's stages stale.
- The gap between the SS and FF scaling of the return unit's subtrees (port
  skew 92.6 ps at SS).
- Lane port budgets from the placed top's paths, ``make flat-timing``,
  ``make physical-checks`` and the other own checks on these databases,
  hand-off views, power table, drop maps, and ``make signoff`` from a clean
  clone.
