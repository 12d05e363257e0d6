Closure, ninth run
==================

The machine of closure-8 was replaced, and its build folder with it, so this
run rebuilt both levels from an empty build folder with the committed flow:
the lane with ``make lane-views`` (stages at eight threads, its ECO at six),
then the lane's sign-off and ``make top-views`` side by side. Both ECO passes
of the top now size their repairs on estimated new nets (commit bd49232), and
the top's tree clones far-spread clock gates (commit 2be8b70, below).

Probe: clock gates of the return unit
-------------------------------------

A probe top was built through its tree stage and global routing in a build
folder of its own, on the lane's tree-stage views of this run
(``make lane-views-cts``, then ``make -o lane-views top-grt
FLOW_BUILD=<probe folder> LANE_VIEWS=build/kf_lane/views_cts FLOW_CORES=4``).
A script of the probe's (not committed) listed each top clock gate with the
middle and box of its registers on the tree database:

- ``u_return/u_out_gate`` drove 120 registers in a box of 151 x 13 um, with
  the gate at x = 256.6 um and the registers' middle at x = 319 um;
  ``u_held_gate`` 119 registers in 151 x 12 um; the entry gates of lanes 1
  and 3 registers over 166 to 174 um.
- Timed at SS on the tree database (placement parasitics), the output gate's
  enable from ``track_ready`` (530 ps of its budget outside, counted from the
  reference register at 1,006.7 ps) met its gate's clock at 738.2 ps, 268 ps
  early, and missed setup by 22.2 ps; the held gate met by 1.2 ps. The tree
  stage's repair left setup at -19.8 ps on the output gate's enable.

Commit 2be8b70 clones each clock gate below the root gates whose registers
spread over 60 um (width plus height; ``OPALEYE_GATE_CLONE_SPAN``): the
registers are split as the cluster trees split them, and each part after the
first gets a copy of the gate on the same clock, enable and test inputs at
its middle. On the probe (the same placement) 58 clones went in; the output
gate's 119 registers, with one far register split off, now stand in 23 x 13
um under a gate at their middle; its enable meets setup by 79.0 ps at SS on
the tree database and the held gate's by 29.4 ps; setup after the tree
stage's repair +1.1 ps (was -19.8). After the probe's global routing with
repair: no overflow (14.2% of the resources used), setup -4.4 ps on one
endpoint (the output gate clone's enable).

Lane
----

The lane was rebuilt from synthesis with ``make lane-views`` on the scripts
of commit bd49232 (stages at eight threads, the ECO at six):

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - figures
   * - synthesis, floorplan, global placement, placement, tree
     - 3.7, 1.7, 4.8, 1.5, 2.4 min
     -
   * - global routing with repair
     - 35.1 min
     -
   * - detailed routing
     - 60.1 min
     - 21,379 violations in the first pass, 0 at the end
   * - final
     - 3.7 min
     -
   * - ECO
     - 2.3 min
     - view setup -50.86 to +14.28 ps, hold -1.62 to +14.01 ps (the same
       figures as closure-7's first ECO: the base stages repeated); five
       slot-table leaf buffers moved to their registers; 234 new cells,
       477 nets routed again; the legalizer's largest move 4.1 um, with
       the routed cells locked
   * - ECO route (incremental)
     - 66.1 min
     - 2,414 violations in the first pass, 0 at the end
   * - ECO final, views
     - 3.7, 1.9 min
     -

Sign-off, beside the top's stages (``signoff run signoff/kf_lane.toml -j 6
--record``, signoff 1.6d, 25.6 min): **SIGNOFF PASS**, 28 checks passed,
none failed; not applicable frozen, antenna, rebuilt, levels, faults,
record. Setup +14.2 ps at SS, hold +7.1 ps at FF (+16.0 ps at SS), clock
slew 37.9 ps at TT, port skew 53.2 ps at SS against 58.8 ps (0 of 371 port
registers over), static drop 0.259% VDD and 0.321% VSS against 0.5% (at the
r-z register file), power 55.39 mW, no slew or capacitance pin over its
limit, 0 DRC and 0 router violations, 88,897 placed cells at 56.7%, gatesim
22 of 22. Against closure-7's signed-off lane: hold at FF +3.7 to +7.1 ps,
the rest within 1 ps or the same.

After the sign-off: ``make scan-shift-lane`` on the lane's final netlist
passed (12 chains, 13,670 flops, longest 1,140); the lane's hand-off files
were written into the build folder (``make handoff-kf_lane
handoff-kf_lane-parasitics handoff-kf_lane-func handoff-kf_lane-shift
handoff-kf_lane-mbist HANDOFF_FLOW=``: GDS, LEF, Liberty at SS, TT and FF,
netlists with and without supply pins, SPEF, the SDC of each mode); the
drop picture of ``scripts/ir_picture.py`` on this run gives the figures of
closure-7 to the hundredth of a millivolt.

Top
---

First build (commit 2be8b70, the gate clones)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make top-views`` on the lane's final views of this run, beside the lane's
sign-off: netlist 1.2 min, synthesis 0.3, floorplan 2.4, global placement
3.9, placement 1.5, tree 6.1 (62 gate clones; setup +1.2 ps and hold +15.0
ps after the stage's repair), global routing 10.2 (no overflow, 14.27% of
the resources; setup +8.4 ps after repair), detailed routing 29.8 (20,277
violations in the first pass, 0 at the end), final 3.7 min. The first ECO
pass (10.1 min) read setup +3.40 ps and hold -50.55 ps in its view, the
sign-off modes' sessions listed 274 endpoints, and it left setup +10.20 ps
and hold +14.03 ps: 932 hold buffers, 67 delay cells for the modes' hold
(none left), 1,229 new cells, 2,804 nets, the legalizer's largest move 69.8
um with the routed cells locked (no fallback).

The same pass measured the port registers against the clock's mean on the
routed database: the return unit's output registers ``track_data`` arrived
120 ps after the mean at SS (1,076 against 886.8 ps), and hanging their
eight leaves one stage up brought them to about 1,050 ps, still some 95 ps
late. At the tree stage the top's port registers had been within 70.5 ps
of the mean on placement parasitics.

Cause: two timing reports of ``u_return/track_data[100]``'s clock, one on
the tree database with placement parasitics and one on the final database
with its extracted parasitics, differ in the return unit's gate chain
(``clock_tree_clock_group_ungated_u_return_gates_2_clock_chain_1_*``):
its second to fourth nets drove 5 fF and took 22 to 45 ps at the tree
stage, and 23 to 25 fF and 47 to 57 ps routed. The chain starts at the
unit's root in the spine at y = 135.5 um and took its horizontal leg first,
through the south-east lane's box (y up to 163.1 um), so the buffers stood
on the first row above the lane, beside the lane's bank pins, and their
nets were routed far around. The global route of the final stage's own
database showed it already (20 to 22 fF on those nets with global-route
parasitics).

Commit 5e4e6e9 lets each chain take the L-shaped way with less of its length
over the lanes and memories. In the probe folder (the same build as the
probe above, tree and global routing again): the chain runs north through
the spine and east along the arm band at y = 176 um, its nets take 5 to 13
fF at global route, and, timed with global-route parasitics, the latest
port register stands 14 ps after the mean of the top's 7,903 registers
(both clocks, a script of the probe's, not committed; the return unit's
output registers) and none is over 58.8 ps, where the same script on the
first build's final-stage global route gave 93 ps and 143 of 497 over. The probe
has no overflow at global route and setup +0.3 ps after its repair.

The first build was stopped in the first ECO pass's detailed route, and the
top was started again from its tree stage on commit 5e4e6e9.

Second build (commit 5e4e6e9)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make top-views`` again, from the tree stage (its input ``pre_cts_top.tcl``
changed): tree 5.0 min (62 gate clones; setup +0.5 ps, hold +15.0 ps after
the stage's repair; port registers within 77.4 ps of the mean on placement
parasitics), global routing 14.2 min (no overflow, 14.35% of the resources;
setup -6.8 ps on one endpoint after repair, the held gate clone's enable).

The chain now leaves the spine northward and runs east at y = 175.2 um, as
planned, but that is the east arm's bank row: the points between x = 236 and
279 um fall on a stub bank, the row search puts the buffers at its edges, and
three of the chain's nets take 19 to 21 fF at global route. Timed as above,
the return unit's output registers stand 92.7 ps after the mean and 120 of
497 port registers are over 58.8 ps: commit 5e4e6e9 took the chain off the
lane but not off the banks, and in this build it gained nothing. In the
probe the chain's buffers fell between the banks (the buffer count follows
the gate's distance, which differed). So the return unit's output gate needs
a root of its own near it, on the trunk, rather than a chain from the
unit's root at the junction along a row of memories; this was not built in
this run.

Its detailed routing went from 21,225 violations in its first pass to 19 and was still running when the session ended; the top's later stages and its sign-off wait for the next run.

The ``tool:`` row (M4.W.3)
--------------------------

Sign-off's drc was started again on the first build's final stage
(``signoff run signoff/opaleye_kf.toml --only drc -j 4`` in a clone whose
configuration names a copy of that database, with its own output folder),
with the same signoff 1.6d; it had drawn its windows and checked 95 of 260
when the session ended, so the row was not tried to its end.

Next
----

- A trunk root of its own for the return unit's output and held gates near
  the east end of the arm (their registers stand by the east edge's
  ``track_`` pins), so that no long chain from the unit's root at the
  junction runs along the row of stub banks; judge it at global route with
  the port-register measure of this record.
- Then the top's two ECO passes and a full sign-off; ``make flat-timing``,
  ``make physical-checks`` and the top's scan shift on it.
