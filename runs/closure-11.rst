Closure, eleventh run
=====================

This run changes the RTL of the top's input stage, candidate path and
dispatcher so that the two input streams no longer wait for each other, and
builds both levels again from an empty build folder: the build folder of
closure-10 was gone at the start of the run. The lane's RTL and flow did not
change.

Cause
-----

Probes of the RTL of commit 2291442 found four faults at the west ports, and
the new bench run ``stream_first,cand_ahead,ready_start,tag_eight`` (commit
f1241b5) shows each on that RTL:

.. code-block:: text

   [stream_first] cycle 217: after 200 cycles 2 of 25 stub words and 0 of 0 candidate words taken (stub_ready 0, cand_ready 0)
   [stream_first] cycle 685: after 200 cycles 0 of 0 stub words and 2 of 12 candidate words taken (stub_ready 0, cand_ready 0)
   [cand_ahead] cycle 2082: after 1000 cycles 1 of 1 stub words and 26 of 78 candidate words taken (stub_ready 0, cand_ready 0)
   [ready_start] cycle 2844: cand_ready fell after 2 words of the event, before its end-of-event word was taken
   [ready_start] cycle 2844: stub_ready fell after 2 words of the event, before its end-of-event word was taken
   [tag_eight] cycle 5496: output of segment 0 stopped at event 1 of 3 after 0 words of it

- The input stage took a head word only while its stream's event was open,
  and opened both streams together only when both heads showed the first
  word of an event with the same tag. The port holds two words, so a source
  that sent an event's stubs before its candidates, or the reverse, stopped
  after two words for good.
- The dispatcher queued at most eight closed group records, the finder
  stopped while the queue was full, and a record left the queue only once
  the event's stub event was complete, so the candidate port stopped after
  26 candidates (12 in the window, 8 records and the buffers in front of the
  finder) until the event's last stub had arrived.
- The first words of every event waited in the port for the paired start,
  so each ready fell for one cycle at the start of an event.
- The tag difference was formed as c - s and its sign bit taken, so a
  difference (s - c) mod 16 of exactly 8 dropped the candidate event where
  the interface drops the stub event.

Changes
-------

- Commit d8354c6 (RTL). The streams run on their own. A stub event opens in
  the next stub buffer once that buffer is released, writing its first word
  in the same cycle, and each buffer keeps its event's tag. Every candidate
  word goes on to the finder. The dispatcher pairs the oldest candidate event
  with the oldest stub event by (s - c) mod 16 and drops the event of the
  stream that is behind, a candidate event once the finder has written all
  of it and a stub event once it has arrived whole. The eight-entry record
  queue is gone: the tail of a closing group carries the closure in its
  store word (two flags, and for a group of several its head and size in
  the link and seed fields), and the dispatcher scans the event's words in
  address order, with scan reads back to back. The store word grows from
  123 to 125 bits of the 128. A candidate event dropped by pairing has
  passed through the finder and now counts in ``CANDIDATES``, ``GROUPS`` and
  ``OVERFLOW``.
- Commits a2c6e09 and f1241b5 (model and bench). The model counts a dropped
  candidate event's candidates and groups; the counter reads of the
  ``core_reset`` and ``limits`` runs change by exactly those. The four new
  tests share one bench run, since sign-off allows twelve.
- Commit 11498d6 (documents) and the specification's sections on the input
  stage, the stores, the finder's closure and the dispatcher.

Function
--------

``signoff run signoff/opaleye_kf.toml --only
lock,design,bench,mutants,coverage -j 6`` on the merged RTL (commit 983c9fe):

.. list-table::
   :header-rows: 1

   * - check
     - RTL of 2291442
     - RTL of d8354c6
   * - bench
     - 11 of 11 runs (the four new tests fail as above)
     - 15 of 15 items, the 12 runs passing
   * - eight-stub tracks per 382-cycle slot (workload)
     - 91.89
     - 91.65
   * - cycles per six-stub track (six_stub)
     - 3.000
     - 3.000
   * - coverage
     - passed
     - passed (5 of 5 items)
   * - mutants
     - passed, one survivor
     - passed (2 of 2 items), four survivors: 19, 25, 94, 108

The top's own logic, synthesized by the flow's netlist stage (``make
early-top``, which passed its early sign-off run): 37,781 cells with the
SRAMs and lane instances.

Probes of the new RTL
---------------------

Three simulation probes of the RTL of commit 983c9fe (Verilator, as the
bench is built; their benches and scripts stayed outside the repository)
gave the figures that the interface and the specification now state:

- Event start. In an engine that holds no earlier event, the finder starts
  an event two cycles after the transfer edge of its first candidate word,
  with both streams offered from the same cycle, with the stub stream
  silent, and with the stub event sent first. A ``THRESHOLD`` write (3
  instead of 4, on two candidates that share exactly three stubs) whose
  response is taken up to three cycles after that transfer applies to the
  event, and one taken four or more cycles after it applies to the next; the
  RTL before the change gave about 4 and 10.
- Throughput against event size, both streams offered continuously, 40
  events of unmerged six-stub tracks per size, every output word checked
  against the model:

  .. list-table::
     :header-rows: 1

     * - tracks an event
       - 16
       - 40
       - 92
       - 127
       - 140
       - 240
     * - cycles per track
       - 3.010
       - 3.012
       - 2.997
       - 3.001
       - 3.000
       - 2.999

  Cycles per event less three per track stay within half a cycle of zero:
  the lanes overlap events, so the boundary costs nothing in steady state.
  The bench's ``six_stub`` run has seven events of 140 tracks.
- Reset timing, over 756 trials per reset (pin edge at three points of the
  cycle, both ``ctrl_clk`` phases, idle and busy AXI, ``track_ready`` high
  and low): after a core reset pin falls, ``stub_ready`` and ``cand_ready``
  are low from the third rising edge and ``track_valid`` from the fourth;
  after a control reset pin falls, the AXI readies from the fourth and
  ``axi_bvalid`` and ``axi_rvalid`` from the sixth. Zero-delay RTL does not
  show a synchronizer that resolves late, so the interface adds one cycle.

Builds
------

The lane was rebuilt from an empty build folder with ``make lane-views``
(eight threads, the ECO at six) on commit 2291442's flow, which is the flow
of closure-9; its RTL did not change. On this machine every stage ran
slower than in closure-9, partly beside the function checks and the probes:

.. list-table::
   :header-rows: 1

   * - stage
     - closure-9 (min)
     - closure-11 (min)
   * - synthesis, floorplan, global placement, placement, tree
     - 3.7, 1.7, 4.8, 1.5, 2.4
     - 6.4, 2.8, 7.0, 2.1, 3.1
   * - global routing with repair
     - 35.1
     - 57.8
   * - detailed routing
     - 60.1
     - 137.1
   * - final, ECO
     - 3.7, 2.3
     - 7.1, 4.4
   * - ECO route (incremental)
     - 66.1
     - 152.0
   * - ECO final, views
     - 3.7, 1.9
     - 5.6, 2.9

The detailed route went from 1,788 violations after its first optimization
pass to 7 and then to 0. The ECO's own view read the figures of closure-9
(setup -50.86 ps, hold -1.62 ps before its repairs). The ECO route was
stopped with the first session of this run, at its first optimization
pass; the next session started it again (``make lane-views``, which
resumed at the ECO route) and it went from 2,414 violations in its first
pass, as in closure-9, to 96, 61, 5 and 0.

Sign-off of the lane, beside the top's stages (``signoff run
signoff/kf_lane.toml -j 6 --record``, signoff 1.6d, 43 min): **SIGNOFF
PASS**, 28 checks passed, none failed; not applicable frozen, antenna,
rebuilt, levels, faults, record. Every figure is closure-9's: setup +14.2
ps at SS, hold +7.1 ps at FF (+16.0 ps at SS), clock slew 37.9 ps at TT,
port skew 53.2 ps at SS against 58.8 ps, static drop 0.2596% VDD and 0.3214%
VSS against 0.5%, no slew or capacitance pin over its limit, 0 DRC and 0
router violations, 88,897 placed cells at 56.7%, gatesim 22 of 22, but for
the workload's power, 55.36 mW (55.39 mW), whose activity comes from the
bench of the new top RTL. Its mutation check passes with 5 survivors of
the 20 control mutants, all in the lane's RTL, which did not change:

.. code-block:: text

   survivor 90 (control): rtl/kf_regfile_64x64.sv:37: g_list[0].u_list.rst_n stuck at 1 in '!rst_n', in the logic of g_list[0].u_list.u_collar_gate.enable
   survivor 92 (control): rtl/kf_feed.sv:204: 'present_q[k]' stuck at 1 in 'busy || present_q[k]', in the logic of u_feed.busy
   survivor 96 (control): rtl/kf_union.sv:344: g_list[0].u_list.rst_n stuck at 1 in 'if (!rst_n) begin', in the logic of u_union.end_write
   survivor 99 (control): rtl/kf_union.sv:135: u_input_buffer.head_word[122] stuck at 1 in '!head_first', in the logic of u_union.load
   survivor 109 (control): rtl/kf_output.sv:85: reset_n stuck at 1 in '!rst_n', in the logic of u_output.g_result[7].u_rphi_gate.enable

The earlier run records do not name the lane's survivors. ``make
scan-shift-lane`` on the final netlist passed (12 chains, 13,670 flops,
longest 1,140, 3.9 min).

Three cases were then added to the bench's twelfth run for the survivors
(commit bc0812b), and the lane's bench list, which had lacked the twelfth
run, now equals the top's (commit b9c24e4). Each case was seen to fail on
its mutant in a mutated build of the new bench:

.. code-block:: text

   90  mbist_abort   BENCH FAIL [mbist_abort] cycle 8061: mbist_done 1 mbist_fail 1, expected 1 0
   92  stall_timing  BENCH FAIL [stall_timing] cycle 10381: the repeated event left 181 cycles after its release, 171 the first time
   99  last_slot     BENCH FAIL [last_slot] cycle 10174: after 2000 cycles 149 of 174 stub words and 160 of 160 candidate words taken (stub_ready 0, cand_ready 0)

The lane's sign-off ran again on the same final database with that bench
(``signoff run signoff/kf_lane.toml -j 6 --record``, signoff 1.6d, 60 min
beside the top's ECO route): **SIGNOFF PASS**, 28 checks, every figure as
above (``runs/signoff.csv`` unchanged), bench 12 runs in 11.3 s of
simulation (9.8 s before). The mutation check now catches 18 of the 20
control mutants; 96 and 109 survive. By reading, not by a proof, neither
can change a port: ``end_write`` is wrongly high only in the first cycle of
a lane reset and its loads take it while they are still in reset, and
``rphi_value`` reaches ``ret_data`` only after slot 7's r-z result, which is
written a cycle after the r-phi result.

The lane's ECO route that the edit of ``flow/eco.tcl`` had set off (below)
was started again at the beginning of the next session and stopped after a
minute. A rerun of its ECO final would write the lane's GDS again with a new
time in its header, and the top's final stage and everything after it take
that GDS's content in their stamps, so the top's ECO passes would have been
built again from the start. The lane's ECO log of the rerun equals that of
the signed-off build line for line (timings aside), as the edit acts only
where there is a control clock, and the signed-off final database, GDS and
views stay in place (SHA-256 sums unchanged). The lane's ``eco-route``
stage is therefore left stale in the build folder; a ``make lane-views``
would build its last three stages again.

A probe of the top's placement on the lane's tree-stage views, in a build
folder of its own, was started and stopped: ``make top-place`` reaches
``top-synth``, whose prerequisite ``lane-views`` started the lane's own
stages again in that folder (the stage stamps name their output paths, so
stamps of another folder do not count). Only the top's netlist stage ran
there, as in ``make early-top`` in the main build folder, whose early
sign-off run passed.

Probe of the top on the lane's tree-stage views
-----------------------------------------------

The next session changed the top's synthesis rule to build the views that
``LANE_VIEWS`` names: the tree stage's (``make lane-views-cts``) where it
names ``build/kf_lane/views_cts``, else the routed lane's. ``make top-grt
LANE_VIEWS=$PWD/build/kf_lane/views_cts`` (eight threads) then ran in the
main build folder beside the lane's ECO route, on the new RTL: synthesis
0.5 min, floorplan 3.9, global placement 5.7, placement 3.3, tree 14.0,
global routing with the balance step 26.5 min.

- Tree, on placement parasitics: core clock registers 884.0 to 994.0 ps at
  SS (mean 905.5 ps), port registers within 88.5 ps of the mean at SS and
  14.5 ps at FF (closure-10: 83.9 and 13.3 ps); the tree's repair left
  setup at -54.7 ps.
- Global routing: no overflow (14.91% of the resources; closure-10 14.35%)
  after 13 of the router's extra iterations. The balance step took the
  port registers from 83.2 to 23.5 ps of the mean at SS and from 50.0 to
  43.0 ps at FF (closure-10: 97.7 to 32.4 ps and 70.8 to 35.0 ps), and the repair left setup at -45.5 ps, worst ``u_return/u_out_gate``'s clone
  enable, a return-unit path that the RTL change did not touch (closure-10:
  +1.3 ps on the routed lane's views; the tree-stage views make the lane's
  clock latency tens of picoseconds longer).
- The changed units on placement parasitics with propagated clocks (an
  ad-hoc report on the global-routing database, not a flow step): the
  dispatcher's output gate enable from the candidate macro's read data
  -2.5 ps, the finder's ``candidate_count`` +1.9 ps, the dispatch data
  registers +35 ps and more. The other misses in that report are paths that
  the RTL change did not touch and that closure-10's ECO passes repaired
  (the stub port's input gate enable from ``stub_valid``, -101.0 ps, a lane
  into ``u_stub_store/read_valid``, -101.2 ps, the AXI inputs' hold).

The probe's stages were built again on the routed lane's views once those
were written.

The top on the new RTL
----------------------

``make top-views`` (eight threads, the ECO passes at six) started once the
lane's views were written, on commit 505574c's flow, which is closure-10's
but for the probe rule above; the netlist stage of the previous session
was kept, its inputs unchanged.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - figures
   * - synthesis, floorplan, global placement, placement
     - 0.4, 3.2, 6.7, 2.3 min
     - closure-10: 0.3, 1.9, 3.2, 1.1 min on the faster machine
   * - tree
     - 11.8 min
     - core clock registers 830.3 to 937.2 ps at SS (mean 859.0 ps), port
       registers within 78.2 ps of the mean at SS and 17.0 ps at FF on
       placement parasitics (closure-10: 83.9 and 13.3 ps); setup -42.45
       ps after the tree's repair
   * - global routing with the balance step
     - 19.5 min
     - before the step: port registers within 79.2 ps (SS) and 31.9 ps
       (FF) of the mean; 11 buffers taken out of the unit strings and 2
       put in; after: within 35.8 ps (SS) and 39.9 ps (FF) (closure-10:
       32.4 and 35.0 ps); no overflow (14.75% of the resources); setup
       -21.0 ps after repair on one endpoint, ``u_return/u_out_gate``'s
       clone enable (closure-10: +1.3 ps)
   * - detailed routing
     - 81.9 min
     - 20,684 violations in the first pass, 0 at the end (peak 11.2 GB;
       closure-10: 20,255, 38.8 min)
   * - final
     - 6.3 min
     - 98,898 instances with 51,320 fill cells
   * - first ECO pass (scripts of commit 3708949)
     - 20.3 min
     - the sign-off modes' sessions on the final database: hold -30.42 ps
       at FF in func and mbist (116 endpoints under the 5 ps margin),
       -31.09 ps at FF in shift (178), -39.10 ps at SS in func and mbist
       (5) and -38.00 ps at SS in shift (63) (closure-10: -47.84 ps at FF,
       222 endpoints in func and mbist); in the ECO's own view setup
       -39.60 ps before its repairs, +10.67 ps after, hold -416.05 ps at
       ``u_axi/axi_rdata[15]`` with 611 hold buffers for it, 23 delay cells
       for the modes' hold; its route was stopped as it began, see below
   * - first ECO pass again (scripts of commit 4090e58)
     - 23.2 min
     - the same modes' sessions; in the ECO's own view hold -40.89 ps
       before its repair (``u_cand_path/u_finder/entry_seed[0][152]``'s
       scan input), 560 hold buffers, 115 delay cells in front of 92
       endpoints for the modes' hold (none left); setup +10.67 ps, hold
       +14.00 ps after; 974 cells added, 2,208 nets to route again; port
       registers within 29.6 ps of the mean at SS and 39.6 ps at FF after
       the balance step
   * - first ECO pass, route
     - 78.2 min
     - every net again along the pass's full global route: 20,881
       violations in the first pass, 4 after the sixth, 0 at the end
   * - first ECO pass, final
     - 5.1 min
     -
   * - second ECO pass
     - 5.6 min
     - the modes' sessions on the first pass's final database; in the
       ECO's own view setup -54.63 ps before its repairs (``track_ready``
       into ``u_return/u_held_gate``'s clone enable, as sign-off read it,
       below) and +5.26 ps after, hold -8.09 ps (a return-entry scan
       input, as sign-off) to +14.01 ps with 173 hold buffers, 8 delay
       cells for the modes' hold; one return-entry register with 71.1 ps
       of clock slew at SS moved to its leaf; 345 cells added, 805 nets
       to route again
   * - second ECO pass, route
     - 113.8 min
     - the incremental route met pins without access twice (a dispatcher
       release counter's scan enable, then a lane configuration register's
       and a finder mask register's); each time the wires of the pin's
       cell were taken away and the route started again, and each start
       carried the last one's violations on: the third start stood at
       5,994 violations 80% through its first pass after 43 minutes. It
       was stopped there by hand, since closure-10's third start had ended
       at 3,369 violations after 53 minutes, and the make rule's full
       reroute ran: 21,982 violations after its first pass, 4,110, 3,809,
       173, 17, then 2 to 0 over five more passes (70 min)
   * - second ECO pass, final, views
     - 6.0, 2.3 min
     -

While the first ECO pass ran, the full sign-off ran on the final database
of the top's own stages, before its ECO passes, as a probe (``signoff run
signoff/opaleye_kf.toml -j 6`` in a clone whose configuration names
``base/6_final.odb`` and its GDS, with its own output folder, signoff
1.6d; not recorded, and stopped with the session, so only the checks below
reported):

- Passed: placement, size, structure, grid, design, equiv (the routed
  netlist of the new RTL against its RTL), crossings, bench (15 of 15),
  parasitics, corners. Capacitance passes at every corner ("nothing fails
  under the pending row ... capacitance").
- Slew: 175 pins over the 0.32 ns limit at SS, 25 at TT, 23 at FF, worst
  ``u_stub_store/place6305/A`` at 0.558 ns; the ECO passes repair slew.
- Setup at SS: -39.6 ps on 34 of 17,572 endpoints in func and mbist (met at
  TT and FF). The worst, and three of the five the report lists, are new
  paths of the dispatcher's address-order scan: the candidate macro's read
  data (``rd_out[123]``, a closure flag of the new store word) into the
  dispatcher's output gate enable (-39.6 ps) and into ``disp_data``
  (-10.1 ps and less). The other is ``track_ready`` into the return unit's
  output gate clone (-30.2 ps), as in closure-10. The AXI input paths of
  closure-10's -545.0 ps are met here (+513.8 ps): their slack went with
  the ECO's hold buffers.
- Clocks: clock slew 62.2 ps at TT against 60 ps on one return-entry
  register (``u_return/g_lane[1].g_entry[2].entry_data[19]``); the ECO
  moves such registers to their leaf.
- Passed later in the run: routing, LVS, power, macros, IR, gatesim (24
  of 24 on the routed netlist of the new RTL), coverage, exceptions,
  constrained, sdc. The drc, mutants, rtl, levels and goals checks had not
  reported at the stop.
- Hold, before the ECO's hold repair: -39.1 ps at SS and -21.7 ps at TT
  (``scan_in[49]`` into a finder entry's scan input), -30.4 ps at FF
  (``u_lane3`` into a stub bank's address), and in shift the AXI inputs
  (-33.3 ps at TT, -31.1 ps at FF).

The first ECO pass's route was stopped as it began, once the pass's log
had been read. The pass's own session, with both corners loaded, read the AXI inputs 416 ps short of hold
where the func mode's session at the fast corner read none of them under
-30.42 ps on the same database, and sign-off's probe read their setup at
+513.8 ps: the same view had put about ten hold buffers on each AXI input
in closure-10, and sign-off then read setup -545.0 ps there. The control
clock's latency is the cause that the top's SDC already names for the
crossings between the two clocks (with both corners loaded the control
clock takes the slow corner's latency up to its gate at the fast corner
too). ``flow/eco.tcl`` now leaves hold within ``ctrl_clk`` to the sign-off
modes' sessions, which give each endpoint that they read under the margin
its delay cells; the lane has no control clock.

``flow/eco.tcl`` is also an input of the lane's ECO stage. A ``make
top-views`` started after the edit began that stage again, whose rule
deletes the ECO variant's global-routing and routed databases first; it was
stopped, but those two databases were gone, so the lane's ECO, ECO route,
ECO final and views are built again (``make lane-views``), with the edited
script, which changes nothing in a session without ``ctrl_clk``. The lane's
signed-off final database, GDS and views were not touched, and their
SHA-256 sums were kept to compare with the rebuild's. Beside it the top's
first ECO pass runs again on the views in place: ``make top-views
FLOW_TOP_LANE_VIEWS_TARGET=`` (a command-line setting that the flow now
documents), with the top's stages up to its final stage up to date, since
their stamps hold the views' content.

A probe of the first ECO pass's final database ran while the second pass
routed (``signoff run signoff/opaleye_kf.toml --only
slack,clocks,electrical -j 4`` in a clone whose configuration names
``eco1/6_final.odb``, with its own output folder; not recorded):

- Setup -55.6 ps at SS on 5 of 17,572 endpoints in func and mbist, all of
  them ``track_ready`` into the return unit's gate clones
  (``u_return/u_held_gate/u_icg_clone_2`` worst): the last net, from a
  BUFx12f to the clone's enable, has 72 ps of wire delay and 217 ps of
  slew. The AXI inputs and the dispatcher's scan paths no longer appear.
- Hold -8.1 ps at FF on 1 of 17,625 endpoints in every mode, a return-entry
  register's scan input from its neighbour.
- Slew: 68 pins over 0.32 ns at SS, 31 at TT, 22 at FF (worst a finder
  entry register's scan input at 0.681 ns at SS, and the stub bank
  collars' ``op_data`` at TT and FF). No capacitance pin over its limit,
  so that pending row has nothing under it.
- Clocks: clock slew 61.1 ps at TT on one return-entry register
  (``u_return/g_lane[3].g_entry[2].entry_data[14]``), which the second
  pass moved to its leaf; port skew met in every mode and corner.

The second pass's own view read the same setup and hold misses before its
repairs (-54.63 and -8.09 ps), so the figures of the two views agree on
this database.

The top's final database before its ECO passes, on the new RTL:

.. image:: pictures/closure-11-top-final-base.png
   :alt: Top of run closure-11, final stage before the ECO passes: the four lanes (charcoal), the SRAMs (slate blue), the candidate path (orange), the return unit (blue) and the stub store (green)

The top's final database after both ECO passes:

.. image:: pictures/closure-11-top-final.png
   :alt: Top of run closure-11, final database after both ECO passes: the four lanes (charcoal), the SRAMs (slate blue), the candidate path (orange), the return unit (blue), the stub store (purple) and the top-level cells (green)

Sign-off of the top
-------------------

A probe of the final database (``--only slack,electrical -j 6``, own
output folder, not recorded) read the items that the pending rows had to
name, and ``signoff/pending`` was written from it before the recorded run:
the hold and capacitance rows had nothing left under them and went, the
setup and slew rows took the new figures.

``signoff run signoff/opaleye_kf.toml -j 8 --record`` on the final database
of the second ECO pass (signoff 1.6d, 77 min), beside ``make
physical-checks``, ``make flat-timing`` and ``make scan-shift-top``:
**SIGNOFF OPEN**, 26 checks passed; open: slack, electrical, drc, each only
on items of the pending list; not applicable: frozen, antenna, rebuilt,
faults, record.

- Setup -61.6 ps at SS on 1 of 17,572 endpoints in func and mbist:
  ``track_ready`` into ``u_return/u_held_gate/u_icg_clone_2/ENA``. The port
  enters at x 351.3 um, the enable logic stands at the unit's centre
  (x 187 um, by ``track_valid`` and ``held_valid``), and its last net runs
  from a BUFx16f at x 213.2 um, beside clone 1, 106 um back east to clone 2
  at x 319.5 um (44.9 fF, 77 ps of wire delay, 232 ps of slew at the pin).
  Met at TT (+77.5 ps) and FF (+158.0 ps). The next endpoints at SS are
  ``u_stub_store/read_valid[3]`` (+0.9 ps), the candidate port's input gate
  (+4.3 ps) and the output gate's clone 1 (+7.3 ps).
- Hold met in every mode and corner: +14.2 ps at SS, +8.2 ps at TT, +3.5 ps
  at FF (``u_axi/g_cfg[17].word[15]`` into the candidate path's lane
  configuration image). Output hold +54 ps or more.
- Slew: 7 pins over 0.32 ns at SS, 3 at TT, 3 at FF, on nets of about 100
  um with one or two loads: ``u_stub_store/_4426_/A2`` (0.414 ns, a BUFx3
  at x 207.7 um driving loads at x 234.1 and 305.0 um),
  ``u_stub_store/wire10942/A`` and the hold buffer ``hold11511`` (lane 1's
  ``bank_addr[5]`` output driving 108 um), ``u_cand_path/u_finder/place5827``
  and ``_18842_`` (a BUFx12f driving 108 um), ``u_stub_store/_4407_/A2`` and
  ``_4436_/D``. No capacitance pin is over its limit.
- Clocks: clock slew and port skew met in every mode and corner (21 of 21).
- DRC: the same 658 M4.W.3 markers on the nested register files' supply
  pins (the ``tool:`` row, tried again with signoff 1.6d on 260 of the
  die's 1,296 windows); ``make drc-nested`` on this run's markers: PASS, 0
  of 658 off the 472 M4 supply pins of the 16 nested register files.
- Passed: lock, placement, size (37,767 cells synthesized), design,
  structure, grid, equiv, crossings, bench (15 of 15, 12 runs, 11.0 s of
  simulation), parasitics, corners, macros, routing (0 router violations,
  548,919 um of wire), power (275.66 mW, of which 263.62 mW in the
  macros), gatesim (24 of 24 on the final netlist of the new RTL, MBIST
  among them), LVS, IR (1.284% VDD and 1.486% VSS against 1.9%),
  exceptions, clocks, constrained, sdc, coverage (99.07% of lines and
  98.43% of branches), mutants (29 of 30 and 18 of 20 control mutants
  caught; survivors 25, 94 and 108, and 19 of the earlier draws is caught
  by the six_stub run), rtl, levels, goals. ``runs/signoff.csv`` recorded.

``make physical-checks`` on both finals fails only on the two plain
channels of its row (bands of 19.12 and 21.28 um between ``u_lane0`` and
``u_lane1``); 62,451 flops, 99.91% behind clock gates (fine gates 98.83%),
SLVT 1.94% of all instances (top 17.45%), the top at 55.0% starting and
59.9% final. ``make scan-shift-top``: PASS, 56 chains, 62,451 flops,
longest 1,140. ``make flat-timing``: FAIL.

.. code-block:: text

   mode   corner  setup WNS  setup TNS  hold WNS  hold TNS  into lanes setup  into lanes hold  out of lanes setup  out of lanes hold
   func   SS      -31.4      -31.4      -17.2     -455.4    183.3             96.2             32.8                -12.6
   func   FF      174.5      0.0        -13.6     -2477.5   461.8             53.4             315.2               -13.6
   shift  SS      660.8      0.0        -12.6     -412.3    5307.6            146.0            4663.0              -12.6
   shift  FF      802.0      0.0        -13.6     -2477.5   5571.0            71.6             4727.2              -13.6
   mbist  SS      -31.4      -31.4      -17.2     -455.4    183.3             96.2             32.8                -12.6
   mbist  FF      174.5      0.0        -13.6     -2477.5   461.8             53.4             315.2               -13.6

Flat, the setup miss is the same gate clone enable (-31.4 ps); hold misses
by up to 17.2 ps at SS (``u_input/u_stub_port/port_ready``) and 13.6 ps at
FF, and out of the lanes by 12.6 ps at SS (the return unit's entries of
lane 3) and 13.6 ps at FF, as in closure-10 (15.8 and 11.4 ps).

Probe of a third ECO pass
-------------------------

While the sign-off ran, a probe tried the fix for both open timing items on
the second pass's routed database, in a variant folder of its own
(``runs/probes/closure-11-third-pass.tcl``, run at commit fe48d70, which
``flow/eco3.tcl`` later replaced; four threads; not part of the
flow):

- The enable logic of ``u_return/u_held_gate`` (an OR3, an OAI21 and a
  NAND2 behind ``track_ready``) was copied beside clone 2 at x 316 um, its
  first input taken from the port's buffer ``wire2513`` at the east edge,
  and clone 2's enable moved to the copy. Each side input of the copy
  (``track_valid``, ``held_valid``, two NAND2 outputs and a 31-load net)
  comes from the unit's centre, about 200 um away, through a BUFx6f by its
  driver and a second where the spine meets the east arm.
- The three long nets over the slew limit got a BUFx6f part way, driving
  their far loads.
- 16 cells added, 26 nets routed again: the incremental route (flow/eco_route.tcl)
  went from 478 violations after its first pass to 0 in 52 minutes, with no
  pin without access.

Sign-off on that routed database (``--only slack,electrical -j 8`` in a
clone naming it, own output folder, not recorded): setup -1.6 ps at SS on
1 endpoint, now ``track_ready`` into ``u_return/u_out_gate``'s clone 1
(+7.3 ps before: the copy's tap added 5 fF to ``wire2513``, and the port
budgets' reference register moved from 948.9 to 951.1 ps), clone 2 of the
held gate off the worst list; hold +3.5 ps at FF as before; slew 1 pin at
SS (``u_stub_store/_4436_/D``, 0.325 ns, on the lane output
``bank_fail[1]``), none at TT or FF. So the copy fixes the held gate's
clone, and the next pass should feed the copy from a buffer of its own on
the port and buffer ``bank_fail[1]``. It is to become a scripted stage of
the flow on the second pass's routed database, with its final and views;
that, and a sign-off on its result, did not fit in this session.

Third ECO pass
--------------

The probe became a stage of the flow, the variant ``eco3`` on the second
pass's routed database (``flow/eco3.tcl``, ``flow/eco3.mk``, commit
c4e3082; ``make top-views`` runs it ahead of the top's views). It finds
the cells that it edits by their names on this database and checks the
structure each edit rests on, so a rebuild that renames them stops it.
Against the probe it changes three things:

- The copy's ``track_ready`` input comes from a BUFx6f of its own beside
  the port's buffer ``wire2513``, so the port buffer's net keeps its wire
  and the output gate's clone 1 its slack (the probe's tap had cost it
  8.8 ps).
- The lane output ``bank_fail[1]``, the one slew pin left in the probe, gets
  a BUFx6f beside its driver, the collar's INVx2 at x 236 um, for its far
  load 63 um away.
- Two near-critical paths get faster cells in place: the four buffers of
  the candidate port's gate enable that were not SLVT become SLVT (the
  flavours share one layout, so their wires stay), and the BUFx2 with 20
  loads on the stub store's ``read_valid[3]`` path becomes a BUFx4f. A
  first trial of the stage put a repeater half way along that enable and
  along the output gate clone's, and the session's placement estimate of
  the split wires read both 44 ps worse than the extracted single wire (the
  estimate times new wires at the platform's signal resistance, about twice
  that of the routed layers), so the repeaters were left out.

The pass's own session, both corners loaded, read at SS:

.. list-table::
   :header-rows: 1

   * - endpoint
     - before (ps)
     - after (ps)
   * - ``u_return/u_held_gate/u_icg_clone_2/ENA``
     - -60.3
     - +228.1
   * - ``u_return/u_held_gate/u_icg_clone_1/ENA``
     - +33.1
     - +31.7
   * - ``u_return/u_out_gate/u_icg_clone_1/ENA``
     - +8.5
     - +5.3
   * - ``u_input/u_cand_port/u_in_gate/u_icg/ENA``
     - +5.6
     - +46.3
   * - ``u_stub_store/read_valid[3]``
     - +0.9
     - +25.5

18 cells were added (the three enable gates, six side buffers, five
relays, four slew repeaters), one resized and four swapped in flavour; 31
nets lost their wires. The incremental route took 40.4 min at six threads,
from 554 violations after its first pass to 0 after six, with no pin
without access; the final stage 6.7 min and the views 3.0 min (``make
top-views FLOW_TOP_LANE_VIEWS_TARGET=``).

The third pass's final database:

.. image:: pictures/closure-11-top-final-eco3.png
   :alt: Top of run closure-11, final database after the third ECO pass: the four lanes (charcoal), the SRAMs (slate blue), the candidate path (orange), the return unit (blue), the stub store (purple) and the top-level cells (green)

Lane views without the port driver
----------------------------------

``flow/views.tcl`` took the port driver out of the lane's views with
``set_drive 0``, on the understanding that this replaces the SDC's
``set_driving_cell``. It does not: a scratch session on the lane's final
database read the same 15.3 ps at FF on the clock port (``clk (in)``) with
the driving cell, after ``set_drive 0`` and after ``set_input_transition
0``. So every arc of the lane's views carried the delay of a BUFx4 driving
the lane's clock pin, and the top's tree, balanced on these views, clocks
the lanes' registers that much early against its own. Since commit d8fa101
the views are written from a copy of the stage's SDC without its driving
cells. Written so from the same lane database, the clock tree paths read:

.. list-table::
   :header-rows: 1

   * - corner
     - min before
     - min after
     - max before
     - max after
   * - slow
     - 336.8
     - 305.2
     - 435.9
     - 399.3
   * - typical
     - 249.3
     - 231.2
     - 330.9
     - 309.5
   * - fast
     - 198.8
     - 187.2
     - 272.5
     - 258.9

The abstract LEF and the GDS are unchanged. ``make -o lane-eco-final
lane-views`` wrote the lane's views again in place (3.4 min), without the
lane's stale ECO route (above); the top's stages up to its second ECO pass
stay as built on the earlier views, so its stamps from synthesis on are
stale and a rebuild starts there.

Sign-off's slack check on the second pass's final database with the new
views (``--only slack -j 6``, a clone naming them, own output folder, not
recorded): hold +1.5 ps at FF (``u_lane2/bank_ren`` into a stub bank's
``ce_in``; +3.5 ps on the old views, on an AXI path), 100 endpoints under
5 ps at FF, nearly all of them lane outputs into the return unit's entries
(``u_return/g_lane[3].g_entry[3].entry_data[114]`` from +17.4 ps to
+5.6 ps); setup unchanged at -61.6 ps on the held gate's clone, and the
stub store's ``read_valid[3]`` (+0.9 ps, from lane 3's bank address) no
longer among the worst. Flat timing reads the same lane outputs 13.6 ps
short of hold at FF, so the driver accounts for about 12 of the 31 ps
between the two; the other 19 ps come from the view's one arc a pin
(Sign-off of the third pass, below).

Sign-off of the third pass
--------------------------

A probe (``--only slack,electrical -j 8``, own output folder, not recorded)
on the third pass's final database with the new lane views read setup
+1.2 ps at SS, hold +1.5 ps at FF and no slew pin, and failed only on the
pending rows of setup and slew, which had nothing left under them. They
went, and ``signoff run signoff/opaleye_kf.toml -j 8 --record`` (signoff
1.6d, 68 min, beside ``make physical-checks``, ``make scan-shift-top`` and
``make flat-timing``) ended in **SIGNOFF OPEN**, 28 checks passed, open:
drc, on its pending ``tool:`` row alone; not applicable: frozen, antenna,
rebuilt, faults, record.

- Setup +1.2 ps at SS (``track_ready`` into the enable of
  ``u_return/u_out_gate``'s clone 1), +125.0 ps at TT, +189.8 ps at FF;
  the held gate's clone 2 is off the worst list. Shift has +653.6 ps at SS.
- Hold +13.5 ps at SS, +4.2 ps at TT and +1.5 ps at FF (``u_lane2/bank_ren``
  into a stub bank's ``ce_in``), in every mode.
- Electrical: no slew or capacitance pin over its limit (19 of 19).
- Clocks: clock slew 34.5 ps at TT, port skew 34.1 ps of 58.8 ps at SS
  (core clock), 21 of 21.
- DRC: the same 658 M4.W.3 markers, the other 3 items passed; ``make
  drc-nested`` on them passes (0 of 658 off the 472 M4 supply pins).
- Passed: lock, placement, size, grid, structure, design, equiv, crossings,
  parasitics, corners, macros, bench (15 of 15, 10.9 s of simulation),
  gatesim (24 of 24), exceptions, constrained, sdc, power (275.67 mW),
  routing (0 violations, 549,508 um), IR (1.284% VDD, 1.485% VSS),
  coverage (99.07% of lines, 98.43% of branches), LVS, mutants (29 of 30,
  19 of 20 control; survivors 25 and 108), rtl, levels, goals.
  ``runs/signoff.csv`` recorded.

``make physical-checks``: FAIL on the two plain channels only (19.12 and
21.28 um), 99.91% of 62,451 flops gated, SLVT 1.94% (top 17.46%), the top
55.0% starting and 60.0% final. ``make scan-shift-top``: PASS, 56 chains,
62,451 flops, longest 1,140. ``make flat-timing``: FAIL on hold.

.. code-block:: text

   mode   corner  setup WNS  setup TNS  hold WNS  hold TNS  into lanes setup  into lanes hold  out of lanes setup  out of lanes hold
   func   SS      14.2       0.0        -17.6     -447.3    185.0             95.8             57.6                -12.4
   func   FF      206.2      0.0        -13.5     -2466.3   462.0             53.2             315.2               -13.5
   shift  SS      660.3      0.0        -12.4     -402.5    5307.8            146.0            4663.0              -12.4
   shift  FF      801.7      0.0        -13.5     -2466.3   5571.0            71.6             4727.2              -13.5
   mbist  SS      14.2       0.0        -17.6     -447.3    185.0             95.8             57.6                -12.4
   mbist  FF      206.2      0.0        -13.5     -2466.3   462.0             53.2             315.2               -13.5

The flat hold miss at FF is on the same lane outputs that sign-off reads
with 1.5 to 5 ps. A session with sign-off's own constraints and views on
``ret_data[114]`` of lane 3 shows why: the lane's view has one
clock-to-output arc a pin, 289 ps at that load, which sign-off takes for
hold too (274.4 ps after its early derate), while flat the path from the
lane's clock pin through its register, an inverter and the output buffer
takes 250.4 ps. The launch register's own clock latency inside the lane is
188.6 ps, near the view's shortest (187.2 ps), and the top's tree was
balanced on views whose lane latencies held the BUFx4 above.

Fourth ECO pass
---------------

The lanes' outputs that flat timing reads 13.5 ps short of hold at FF leave
registers whose clock, inside the lane, is near the view's shortest, and
the top's tree put the return unit's entries and the stub banks late
against them, balanced on lane views that held the BUFx4 of the port
driver. The fourth pass (variant ``eco4`` on the third pass's routed
database, ``flow/eco4.tcl``, ``flow/eco4.mk``, commit 31b181e) puts that
buffer in: a BUFx4 in front of each lane's clock pin, the only load of its
tree's last buffer, placed at the pin. The legalizer put three of them
within 2 um of their pins and lane 1's 19.5 um away, west of the candidate
store's SRAM column. Its session read the hold of lane 3's
``ret_data[114]`` into the return unit at FF from +5.7 to +28.9 ps. It ran
with ``make top-eco4-final FLOW_TOP_LANE_VIEWS_TARGET= -o top-eco3-final``,
since the top's stages from synthesis on are stale since the lane views
were written again; 8 nets were routed again (37.7 min, from 2 violations
to 0), final 5.7 min, views 2.5 min.

Sign-off's slack, electrical and clocks checks on its final database
(``--only slack,electrical,clocks -j 8``, own output folder, not recorded)
passed; against the third pass:

.. list-table::
   :header-rows: 1

   * - figure (sign-off, lane views of commit d8fa101)
     - third pass
     - fourth pass
   * - setup at SS, all endpoints
     - +1.2
     - +1.2
   * - setup at SS out of the lanes (``read_valid[3]`` from lane 3)
     - +61.0
     - +7.4
   * - hold at FF, all endpoints
     - +1.5
     - +3.5
   * - hold at FF out of the lanes (a stub bank's ``ce_in``)
     - +1.5
     - +24.7
   * - hold at FF into the lanes (scan inputs)
     - +69.0
     - +43.3

Flat timing (``make flat-timing``) of the fourth pass, against the third:

.. list-table::
   :header-rows: 1

   * - figure (flat, ps)
     - third pass
     - fourth pass
   * - hold at FF, all endpoints
     - -13.5
     - +3.5
   * - hold at FF out of the lanes
     - -13.5
     - +9.6
   * - hold at SS out of the lanes
     - -12.4
     - +39.0
   * - setup at SS out of the lanes
     - +57.6
     - -1.5
   * - setup at SS, all endpoints
     - +14.2
     - -17.8

The buffer delays the lanes' clock by about 23 ps at FF and 55 to 59 ps at
SS, against 19 and 35 ps on the kit's tables, since its own slew into the
lane's clock pin slows the lane's root buffer too. So one lane output now
misses setup flat at SS by 1.5 ps: lane 3's ``ret_valid`` into the enable
of an entry gate's clone 4 through six wire buffers, where sign-off reads
+10.7 ps. The flat setup miss of -17.8 ps is ``track_ready`` into the
output gate's clone 1, which sign-off reads at +1.2 ps: flat timing runs
in sta without the database, so the port budgets' reference register is
chosen from every register, the lanes' 54,680 among them, whose clock the
pass moved later, and not from the top's alone as in sign-off. A BUFx4f
(about 14 ps at FF and 25 ps at SS on the tables) would have left more
setup at SS; it was not tried.

Sign-off of the fourth pass
---------------------------

``signoff run signoff/opaleye_kf.toml -j 8 --record`` on the fourth pass's
final database (signoff 1.6d, 75 min, the last record in
``runs/signoff.csv``): **SIGNOFF OPEN**, 28 checks passed, open: drc, on
its pending ``tool:`` row alone (the same 658 M4.W.3 markers; ``make
drc-nested`` on them passes); not applicable: frozen, antenna, rebuilt,
faults, record. Setup +1.2 ps at SS, +125.0 ps at TT, +189.8 ps at FF;
hold +14.2 ps at SS, +8.2 ps at TT, +3.5 ps at FF (an AXI configuration
register into the lane configuration image, as before the views were
written again); clock slew 34.5 ps, port skew 34.1 ps at SS; IR 1.284%
VDD and 1.485% VSS; power 275.68 mW; routing 0 violations, 549,511 um;
bench 15 of 15, gatesim 24 of 24, coverage 99.07% and 98.43%, mutants 29
of 30 and 19 of 20 control (survivors 25 and 108); LVS, equiv, crossings
and the rest pass. ``make physical-checks`` (the plain channels only) and
``make scan-shift-top`` (PASS) give the third pass's figures again.

Bench for the top's survivors
-----------------------------

The sign-off of the top left mutants 25, 94 and 108. A new case,
``ring_phase`` in the twelfth run of both bench lists (commit c0596ed),
repeats ``stall_timing``'s probe for lane 3: eight held groups keep every
lane clock running through stalls of 300, 304 and 310 cycles, and the
probe's last group, of eight stubs, goes to lane 3, whose filter then
decides when the probe leaves. Mutant 94 (lane 3's ``end_write`` stuck at
1 in its filter enable) keeps lane 3's ring counter turning while the ring
is idle, and the case fails on it: ``BENCH FAIL [ring_phase] cycle 12453:
the repeated event left 247 cycles after its release, 251 the first
time`` (the mutant's own run, rebuilt with the new bench). The twelfth run
grows from 11,091 to 13,240 cycles.

Mutant 108 (the finder's ``applying`` inverted in the ``entry_slot``
logic) stops the rename of the slot of the entry just behind the window in
a merge cycle. That slot is read only when the entry is the tail of its
group as it leaves, and after a merge that drops its group it never is:
the partner's tail flag is cleared in the same cycle, the active group's
tail is the newest candidate at entry 0, and the stale slot is overwritten
at the next shift. A scratch simulation reached that state in the
``duplicates`` run and compared every port output in every cycle of all
twelve runs with and without the mutant: no difference (the same
comparison shows mutant 94 from cycle 583). No proof was run. Mutant 25
(the clock root's ``force_on`` stuck at 1) keeps the root gates of the
lanes, the stub store and the candidate path open; by reading, every
register behind them has an enable of its own, but not every register of
the stub store and the candidate path was read, and no proof was run. The
same every-cycle comparison found no port difference.

Open at the end of the run
--------------------------

- The top passes sign-off but for the M4.W.3 ``tool:`` row; ``make
  drc-nested`` stands in for that rule.
- ``make flat-timing`` misses setup at SS by 1.5 ps on one lane output
  (lane 3's ``ret_valid`` into an entry gate clone's enable), and on the
  port paths by its own reference register (above).
- The third and fourth ECO passes are written for this database, and the
  top's stages from synthesis on are stale in the build since the lane
  views were written again: the next build of the top balances its tree on
  the new views and needs neither pass as written. The two passes' make
  rules and session code repeat each other and are to be folded then.
- The lane's survivors 96 and 109 and the top's 25 and 108 have no test
  that catches them. By reading, none changes an output, and for 25 and
  108 an every-cycle comparison of the ports over the twelve runs found no
  difference; no proof was run.
- The lane's ``eco-route`` stage stays stale in the build folder (above).
