Closure, twelfth run
====================

This run builds both levels from an empty build folder with the flow as
committed, so that ``make signoff`` needs nothing that one build alone made.
The RTL is that of closure-11.

Flow
----

- The top's views, sign-off, hand-off and own checks read the final
  database of its second ECO pass (variant ``eco``). The third and fourth
  passes of closure-11 (variants ``eco3`` and ``eco4``, in the flow from
  commit c4e3082 to commit 5ff0e73) are gone: the third found its cells by
  the names of the closure-11 database and stops with an error on any other
  build, and the fourth put back at the lanes' clock pins a driver that
  only the views under which that top was balanced held.
- The top's tree stage (``flow/pre_cts_top.tcl``) copies enable paths
  beside far clock gates: a gate or clone that stands over 60 um
  (``OPALEYE_ENABLE_COPY_DISTANCE``) from the driver of its enable gets its
  own copy of the cells on the paths from the enable logic's inputs on its
  side (a port or register nearer to it than to that driver), placed beside
  it, where those cells are at most 12 (``OPALEYE_ENABLE_COPY_CELLS``)
  within 8 levels (``OPALEYE_ENABLE_COPY_DEPTH``). The copy's inputs from
  the far side come through one BUFx6f a net beside the net's source. This
  is the general form of what the closure-11 third pass did by name for one
  clone.

Probe of the enable path copies
-------------------------------

The top through global routing, at six threads, on the lane's tree-stage
views of this run (``make lane-views-cts``), in two copies of the checkout
with build folders of their own, not part of the flow: A with the copies,
B with ``OPALEYE_ENABLE_COPY_CELLS=0`` (no copy). Placement is the same in
both. The endpoints below are timed in a session of their own on the tree
stage's database with placement parasitics (``estimate_parasitics
-placement``, both corners loaded, the flow's implementation mode); the
stage figures are the flow's own after its repair.

.. code-block:: text

   endpoint (setup slack at the tree stage, ps)        B (no copy)    A (copies)
   u_return/u_out_gate/u_icg_clone_1/ENA                  -78.34       +146.23
   u_return/u_out_gate/u_icg/ENA                          +79.55        +49.91
   u_return/u_held_gate/u_icg_clone_1/ENA                 -22.23       +173.76
   u_return/u_held_gate/u_icg/ENA                         +99.15        +36.00
   u_input/u_cand_port/u_in_gate/u_icg/ENA                 -3.75       +233.26
   u_input/u_stub_port/u_in_gate/u_icg/ENA                -75.17       +203.96
   worst endpoint                                         -78.34        -10.93 (a finder count)

   stage                                             B (no copy)    A (copies)
   tree, setup after repair                          -74.69 ps      +6.37 ps
   global routing, setup after repair                -17.26 ps      +2.47 ps
                                                     (out gate       (a return-unit
                                                      clone 1 ENA)    occupancy D)
   global routing, resources used, overflow          14.78%, none   15.05%, none
   port registers from the core clock's mean          33.1 / 36.5   32.5 / 34.6 ps
   (SS / FF, after the balance step)

In A, 47 gates took copies (2 to 12 cells each, 49 side nets buffered); six
finder gates whose paths from their side hold 13 to 25 cells were left.
Two earlier trials of A ran to the tree stage: one copied each enable's
whole cone back to registers and ports, up to 8 cells (-51.95 ps after the
stage's repair, at the output gate's clone, whose cone was over the
limit); one copied the paths, up to 8 cells, with the copies' side inputs
read straight from the original nets, which left the output gate's clone
(a 9-cell path) at -108.50 ps and cost the original gates by the unit's
centre up to 91 ps (held gate +99.15 to +7.82 ps), since every far copy
hung a long wire on their nets.

Lane
----

``make lane-views`` (eight threads, the ECO at six) from an empty build
folder.

.. list-table::
   :header-rows: 1

   * - stage
     - closure-11 (min)
     - closure-12 (min)
   * - synthesis, floorplan, global placement, placement, tree
     - 6.4, 2.8, 7.0, 2.1, 3.1
     - 3.5, 1.7, 4.0, 1.4, 2.0
   * - global routing with repair
     - 57.8
     - 34.9
   * - detailed routing
     - 137.1
     - 58.3
   * - final, ECO
     - 7.1, 4.4
     - 3.4, 2.2
   * - ECO route (incremental)
     - 152.0
     - 56.4
   * - ECO final, views
     - 5.6, 2.9
     - 3.6, 1.9

The build gives the figures of closure-11 at every step read: the detailed
route went from 21,379 violations to 1,788 after its first optimization
pass and then to 0; the ECO's own view read setup -50.86 ps and hold -1.62
ps before its repairs and +14.28 / +14.01 ps after, with 234 cells added
and 477 nets to route again; the ECO route went from 2,414 violations to
96, 61, 5, 5 and 0.

``signoff run signoff/kf_lane.toml -j 6 --record`` on the final database of
the ECO (signoff 1.6d, 23 min, beside the
top's stages): **SIGNOFF PASS**, 28 checks passed, not applicable: frozen,
antenna, rebuilt, levels, faults, record. Setup +14.218 ps at SS, hold
+7.147 ps at FF, clock slew 37.862 ps at TT, port skew 53.2 ps at SS (of
58.8), IR 0.25957% VDD and 0.32143% VSS, power 55.362 mW, 83,220 timed
endpoints, gatesim 24 of 24, mutants 30 of 30 and 18 of 20 control (96 and
109 survive, as in closure-11). The 15 figures written to
``runs/signoff.csv`` are those already there.
``make scan-shift-lane`` on the same final netlist: PASS, 12 chains, 13,670
flops, longest 1,140.

Top
---

``make top-views`` (eight threads, the ECO passes at six) on the lane's
views, from commit 71c0519:

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - figures
   * - netlist, synthesis, floorplan, global placement, placement
     - 1.1, 0.2, 2.1, 2.9, 1.1 min
     -
   * - tree
     - 4.4 min
     - enable paths copied for 39 gates, 37 side nets buffered; setup
       +0.51 ps after the stage's repair (closure-11: -42.45 ps)
   * - global routing with the balance step
     - 7.9 min
     - 9 buffers taken out of the unit strings and 1 put in; port
       registers within 42.0 ps (SS) and 38.7 ps (FF) of the core clock's
       mean; no overflow (14.94% of the resources); setup +0.40 ps after
       repair, no violating endpoint (closure-11: -21.0 ps on the output
       gate's clone enable)
   * - detailed routing
     - 25.6 min
     - 20,533 violations in the first pass, 4,300 in the second, 0 at the
       end (closure-11: 20,684, 81.9 min on the slower machine)
   * - final
     - 3.4 min
     -
   * - first ECO pass
     - 13.1 min
     - the sign-off modes' sessions: hold -25.39 ps at FF in func and mbist
       (342 endpoints under the 5 ps margin), -27.59 ps in shift (395),
       -53.49 ps at SS in func and mbist (3), -50.33 ps in shift (48); in
       the ECO's own view setup -28.56 ps before its repairs and +8.42 ps
       after, 645 hold buffers, 131 delay cells in front of 112 endpoints
       for the modes' hold; 1,077 cells added, 2,458 nets to route again
   * - first ECO pass, route and final
     - 33.3, 3.4 min
     - every net again: 21,635 violations after the first pass, 4,480
       after the second, 0 at the end
   * - second ECO pass
     - 3.8 min
     - the modes' sessions: hold +1.90 ps at FF at least (41 endpoints
       under the margin), +14.67 ps at SS; in the ECO's own view setup
       -11.36 ps before its repairs and +10.66 ps after, 164 hold
       buffers, 37 delay cells for the modes' hold; 324 cells added, 734
       nets to route again
   * - second ECO pass, route, final, views
     - 22.5, 3.6, 1.6 min
     - incremental, without a pin short of access: 4,560 violations after
       the first pass, 0 after the ninth

While the first ECO pass ran, sign-off's slack, electrical and clocks
checks ran on the final stage before the ECO passes, as a probe (``signoff
run signoff/opaleye_kf.toml -j 6 --only slack,electrical,clocks`` in a
clone naming ``base/6_final.odb``, own output folder, not recorded): setup
-28.6 ps at SS on 17 endpoints (``u_cand_path/u_store/pending_buffer`` into
the dispatcher's scan gate enable and the candidate macros), hold misses
that the ECO passes repair (-35.0 ps at TT, -25.4 ps at FF on a finder
scan input), slew 142 pins at SS; clocks passed. Closure-11's probe of the
same stage read -39.6 ps on 34 endpoints and 175 slew pins, with
``track_ready`` into the return unit's gate clones -30.2 ps; no return-unit
gate enable is among this probe's misses.

Sign-off of the second pass
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/opaleye_kf.toml -j 13 --record`` on the final database
of the second ECO pass (signoff 1.6d, 36 min): **SIGNOFF FAIL**, 26 checks
passed; failed: slack, electrical; open: drc (the M4.W.3 ``tool:`` row);
not applicable: frozen, antenna, rebuilt, faults, record. The 16 figures
went to ``runs/signoff.csv``.

- Setup -27.6 ps at SS on 21 of 17,568 endpoints in func and mbist, met at
  TT (+144.2 ps) and FF (+231.6 ps). Worst: ``u_lane3`` ``ret_valid`` into
  ``u_return/g_lane[3].g_entry[1].u_entry_gate/u_icg_clone_4/ENA``, through
  an INV, OR3 and NAND2 of the enable logic and five wire buffers (the tree
  stage copied the enable path of clone 3 of the same gate, not of clone
  4); then ``track_ready`` into ``u_return/occupancy`` registers (-17.3
  ps), whose path runs through the port's BUFx12f, a BUFx16f and a BUFx4f
  (128.8 ps with its wire) to the unit's centre.
- Hold met in every mode and corner: +19.4 ps at SS, +11.8 ps at TT, +4.3
  ps at FF.
- Slew 42 pins over 0.32 ns at SS, 40 at TT, 38 at FF: 36 of them on
  ``u_stub_store/net5597``, a BUFx5 placement buffer at x 303.1 um driving
  35 loads at x 237 to 260 um (0.589 ns at SS); the others on side nets of
  the enable path copies (0.457 ns at
  ``u_return/g_lane[1].g_entry[2].u_entry_gate/u_icg_clone_4_enable_3/A1``)
  and single wire and hold buffers.
- DRC: the same 658 M4.W.3 markers on the nested register files' supply
  pins (260 of the die's 1,296 windows), the drc's other 3 items passed;
  ``make drc-nested`` on this run's markers: PASS, 0 of 658 off the 472 M4
  supply pins of the 16 nested register files.
- Passed: lock, placement, size (37,767 cells synthesized), design, grid,
  structure, equiv, parasitics, corners, crossings, bench (15 of 15),
  macros, power (275.79 mW), gatesim (24 of 24 on the final netlist),
  routing (558,192 um of wire), constrained, exceptions, clocks (clock
  slew and port skew in every mode and corner), sdc, IR, coverage, LVS,
  mutants, rtl, levels, goals.

The pending rows for setup and slew were written from these figures after
the run had started, so the run failed on them rather than leaving them
open. No repair has run on this database after its sign-off.

``make -k signoff`` as one command
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Later, ``make -k signoff SIGNOFF_CORES=6`` ran in the checkout of
commit a670051 on this run's build folder (170 min, beside other runs).
Every stage of both levels read as up to date, so nothing was built again;
the parts then ran to their end:

- ``make handoff``: 26 files of both levels listed in the manifest.
- ``signoff run signoff/kf_lane.toml -j 6``: **SIGNOFF PASS**, 29 checks
  passed (the record check among them, its rows now in
  ``runs/signoff.csv``).
- ``signoff run signoff/opaleye_kf.toml -j 6``: **SIGNOFF OPEN**, 27
  passed; open on drc (the M4.W.3 ``tool:`` row), slack and electrical
  (the rows written after the recorded run), with the recorded run's
  figures.
- ``make own-checks``: four-state PASS and its self-test; scan shift PASS
  at both levels (lane 12 chains, 13,670 flops; top 56 chains, longest
  1,140) and its self-test; power ratio PASS (idle 2.2%, quarter load
  35.5% of 155.6 mW of standard cells at the workload); physical checks
  FAIL on the two plain bands of the ``plain_channels`` row (SLVT 17.18%
  at the top, 1.93% over all instances; utilization 55.0% starting and
  60.2% final at the top, 54.4% and 56.7% in the lane; 99.91% of 62,451
  flops gated); flat timing FAIL: setup -32.5 ps at SS in func and mbist
  (TNS -93.7 ps), out of the lanes; hold -0.7 ps at FF in func and mbist,
  out of the lanes, and -3.3 ps at FF in shift; every self-test passed.
- ``make drc-nested``: PASS, 0 of the run's 658 M4.W.3 markers off the
  nested register files' 472 M4 supply pins; its self-test passed.

make ended with status 2, for the two failed own checks.
