# Opaleye-KF

Opaleye-KF is the duplicate-merging Kalman refit engine of a Level-1 track-trigger
processor. It takes the stubs and candidate tracks of one detector sector, merges
candidates that share stubs, refits each merged track with a beamline-constrained
linearized Kalman filter in two decoupled views, and returns the fitted tracks in
event order. It is built in ASAP7 at 850 MHz with OpenROAD-flow-scripts as a top
level (`opaleye_kf`) and four copies of one hardened refit lane (`kf_lane`), with
26 SRAM macros.

![Top of run closure-13, built by the current flow, final database of its third ECO pass: the four lanes (charcoal), the stub banks and candidate stores (slate blue), the candidate path (orange), the return unit (blue) and the stub store (purple) in the cross between them](runs/pictures/closure-13-top-final.png)

**The lane is signed off. The top, as the flow builds it, is not signed
off.**

`make signoff` builds both levels from the committed files into an empty
build folder and signs them off: the lane through its flow and one scripted
ECO pass (variant `eco`), the top through its flow and three scripted ECO
passes (variants `eco1`, `eco` and `eco_pass3`), then `signoff run` on the
lane and on the top, and the project's own checks (`make -k signoff` runs
every part where one fails). Each ECO pass finds what it repairs by timing
the database that it reads; no stage names a cell of one particular build.
The closure-11 top's third and fourth ECO passes, which named cells of that
build's database and ran up to commit 5ff0e73, are kept outside the build
in `runs/probes/closure-11-eco-passes/`.

The lane that the flow builds is signed off: `signoff run
signoff/kf_lane.toml -j 6 --record` on the lane of run closure-12 ends in
**SIGNOFF PASS** (28 checks passed; setup +14.2 ps at SS, hold +7.1 ps at
FF, power 55.36 mW). With the current flow's `flow/eco.tcl`, the lane's
ECO step writes the same database as in closure-12, to the byte (run
closure-13); its later stages were not run again.

The top that the flow builds is that of run closure-13 (`make top-views`
on the closure-12 lane's views). Its recorded sign-off (`signoff run
signoff/opaleye_kf.toml -j 14 --record`, on the final database of its third
ECO pass) ends in **SIGNOFF OPEN**: 28 checks passed, and drc is open on the
658 M4.W.3 markers of the `tool:` row alone, all on the supply rails of the
register files nested in the lanes, for which `make drc-nested` stands in
and passes. Setup is met in every mode and corner (+12.6 ps at SS, +188.7
ps at TT, +272.2 ps at FF), hold too (+20.5 ps at SS, +14.0 ps at TT, +8.0
ps at FF), no pin is over the slew or capacitance limit, and clock slew,
port skew, routing (564,510 um of wire, no violation), LVS, IR, gatesim (24
of 24), bench, coverage, mutants and power (275.84 mW) pass. Of the
project's own checks, flat timing misses hold at FF by 0.6 ps on one lane
output and by 1.6 ps on a port path in shift, and the physical checks find
two plain bands in the spine (`signoff/pending`). No release has been made.

The RTL is that of commit d8354c6, on which the two input streams run on
their own. The bench (12 runs), coverage and mutants pass on it, and the
throughput targets hold (91.65 tracks per slot, 3.000 cycles per six-stub
track).

## Targets and results

Figures come from the runs named in the last column; `runs/runs.rst` lists every
run. Lane figures are the sign-off command's on the lane of run closure-12
(`signoff run signoff/kf_lane.toml -j 6 --record`, SIGNOFF PASS), which are
closure-11's and closure-9's but for the workload power (55.39 mW in
closure-9); rows that name closure-11 give those same figures for the lane.
Top figures are from the recorded sign-off run of the top of closure-13,
the top that the flow builds (`signoff run signoff/opaleye_kf.toml -j 10
--record`, SIGNOFF OPEN on the drc `tool:` row alone), unless a row names another run. Slack is at
every mode and corner with 5% OCV. The specification's targets apply at
sign-off.

| target (the specification's) | measured | run |
|---|---|---|
| core clock 850 MHz (1.176 ns), setup at SS | lane met, +14.2 ps (as closure-9); top met in every mode, +12.6 ps at SS (the candidate macro's `rd_out[123]` into the dispatcher's data registers), +188.7 ps at TT, +272.2 ps at FF; flat timing of both netlists meets setup too (+12.6 ps at SS) | closure-13 (top), closure-12 (lane) |
| hold 8 ps uncertainty at SS and FF | lane met, +7.1 ps at FF (as closure-9); top met in every mode, +20.5 ps at SS, +14.0 ps at TT, +8.0 ps at FF (`u_axi/g_cfg[15].word[5]` into `u_cand_path/u_lane_config/image[245]`); flat timing of both netlists misses hold at FF by 0.6 ps out of the lanes (lane 3's `ret_data[114]` into its return entry register) and by 1.6 ps in shift on a port path (`flat_timing` row, weaknesses) | closure-13 (top), closure-12 (lane) |
| eight-stub merged tracks per 382-cycle slot, at least 90 | 91.65 (the workload offers 92 per slot; 91.89 on the RTL before commit d8354c6) | bench `test=workload`, the closure-13 top's sign-off run |
| cycles per six-stub track, at most 3.0 | 3.000 with one candidate per track and 140 tracks an event; 2.98 to 3.01 with events of 16 to 240 tracks, the event boundary costing nothing in steady state; 3.138 with 1.5 candidates per track (weaknesses) | bench `test=six_stub`, the closure-13 top's sign-off run; a simulation probe of closure-11 for the event sizes and merged tracks |
| no two output tracks from candidates arriving within one window share the programmed number of stubs (default four) | **missed.** What holds is weaker: when a group closes, no group then open shares matching stubs with it in T or more layers, counting pairs of members that arrived within `WINDOW_DEPTH` of each other, and a closed group can no longer be linked. Case at depth 12 and threshold 4: c0 carries stubs 10 to 17 in layers 0 to 7, c1 to c10 share no stub with any other, c11 carries 10 and 11 in layers 0 and 1 and 24 to 27 in layers 4 to 7, c12 carries 12 and 13 in layers 2 and 3 and 34 to 37 in layers 4 to 7, c13 carries 10 to 13 in layers 0 to 3, 24 and 25 in layers 4 and 5 and 36 and 37 in layers 6 and 7. c0 closes alone when c13 arrives, and c13 then merges c11 and c12, so both tracks fit stubs 10 to 13 although c0 and c11 arrived 11 apart | the reference model's finder (`model/engine.py`) on this case gives the groups (c0) and (c11, c12, c13); the weaker guarantee is checked by the model on every bench run |
| size: lane 85,000 cells (corrected from 26,000), top 36,000 | lane 86,607 synthesized, 82,057 without buffers and ties (size check passes); top 37,767 synthesized on the current RTL (size check passes) | closure-1, closure-13 |
| outline: lane 25,370 um2, top 123,581 um2 | lane 156.6 x 162.0 um (25,369 um2); top 351.54 um square (123,580 um2), routed by its own stages and by its ECO to no router violation | closure-4, closure-6 |
| `WINDOW_DEPTH` 12 to 24, nearest 122,000 in all | 12 (every depth leaves the design far above 122,000) | `doc/specification.rst`, Window depth |
| SLVT at most 32% of instances | lane 0%; top 17.22%; 1.94% of all instances with each lane counted four times | `make physical-checks` on the closure-13 top and the closure-12 lane |
| starting utilization 54% lane, 55% top | lane 54.4% starting, 56.7% final; top 55.0% starting, 60.3% final at 351.54 um, routed without overflow or router violation in its own stages and in its ECO passes | `make physical-checks` on the closure-13 top and the closure-12 lane |
| pins by interface, bank rows interleaved by lane | `scripts/check_floorplan.py` passes on the placed lane and on the placed top (bank rows 2, 0, 2, 0 and 1, 3, 1, 3), and its self-test reports a planted `bank_` pin off the arm edge and a planted bank swap | closure-1 |
| at least 92% of flip-flops behind clock gates | 99.91% of 62,451 (fine gates alone 98.83%) | `make physical-checks` on the closure-13 top and the closure-12 lane |
| no SRAM enabled in idle outside MBIST | the macro models flag any access in the idle run, on the RTL and on the final netlists | bench `test=idle`, gatesim |
| idle power at most 15% of full load, quarter load at most 40% | idle 2.2%, quarter load 35.5% of 155.6 mW (standard cells of the top and the four lanes, final netlists with parasitics, SRAM macros left out); not run on the closure-13 top | `make power-ratio` on the closure-12 finals |
| static IR drop at most 3% per rail at 1.25 times workload power (top 1.9%, lane 0.5%) | lane 0.2596% VDD / 0.3214% VSS, fed at the top's M7 crossings (closure-12, as closure-9 and closure-7); top 1.284% VDD / 1.485% VSS on the bump mesh; both pass | closure-13 (top), closure-12 (lane) |
| clock slew at most 60 ps, port skew within 5% of the period | lane 37.9 ps, port skew 53.2 ps, met (as closure-9); top 25.2 ps at TT, port skew 30.3 ps of 58.8 ps at SS (core clock), both met in every mode and corner | closure-13 (top), closure-12 (lane) |
| MBIST passing on the final netlist | `mbist` and `mbist_fault` pass in gate-level simulation on the final netlists of both levels (gatesim 24 of 24 at each) | gatesim of the closure-13 top's and the closure-12 lane's sign-off runs |
| scan chains of at most 1,500 | 12 chains per lane (longest 1,140), 56 at the top (longest 982 of the top's own flops); the shift simulation passed through every chain of the lane's final netlist and of the top's (62,451 flops) | `scripts/check_floorplan.py`, `make scan-shift-lane` on the closure-12 lane and `make scan-shift-top` on the closure-13 top |
| bench, coverage, mutants | 12 runs pass with the chi-square judged against the double fit, the workload and six_stub runs failing below the throughput targets; coverage (top 99.07% of lines, 98.43% of branches) and mutants pass at both levels (top: 29 of 30 and 19 of 20 control mutants caught, survivors 25 and 108; lane: survivors 96 and 109; all listed under the weaknesses) | the sign-off runs of the closure-13 top and the closure-12 lane with the bench of commit c0596ed, CI |
| DRC, LVS, routing | lane: all pass (closure-12, as closure-9); top: LVS and routing pass (no router violation, 564,510 um of wire); DRC open on 658 M4.W.3 markers, all on the supply rails of the register files nested in the lane copies, which the top's check does not take as their LEF pins (`tool:` row, tried again in this run; `make drc-nested` passes on its markers) | closure-13 (top), closure-12 (lane) |

Open items stand in `signoff/pending`, each with its figure and cause. Of
the project's own checks on the closure-13 top and the closure-12 lane:
`make physical-checks` fails on the two plain bands of the
`plain_channels` row; `make flat-timing` meets setup in every mode (+12.6 ps at SS) and misses hold at FF by 0.6 ps on one lane output and by 1.6 ps on a port path in shift (the `flat_timing` row gives both causes); `make scan-shift-lane` (12 chains,
13,670 flops, longest 1,140) passes, and so does `make scan-shift-top` (56 chains, 62,451 flops, longest 1,140); `make drc-nested` passes on the sign-off run's 658 M4.W.3 markers. `make
four-state` (on the RTL) and `make power-ratio` last ran, and passed, in a
run of `make -k signoff` as one command on the closure-12 build folder
(`runs/closure-12.rst`), which also wrote the hand-off of both levels
(`make handoff`, 26 files); the power ratio and the hand-off have not run
on the closure-13 top.
`make mbist-final` passes on the closure-9 lane and the closure-10 top, and
`make ir-pictures` drew both levels' drop maps from the sign-off runs of
closure-10 (the top's is `doc/pictures/opaleye_kf_ir.png`); neither has
run since, nor has the power table. `make signoff` has not been run as
one command from an empty build folder: each of its parts has, in runs
closure-12 and closure-13.

## Status of the two levels

**Lane.** Run closure-12 (`runs/closure-12.rst`) built the lane from an
empty build folder with `make lane-views` (eight threads, the ECO at six),
and every step read gave closure-11's figures: the detailed route's and the
ECO route's violation counts pass by pass, the ECO's own view before and
after its repairs. Its sign-off run (`signoff run signoff/kf_lane.toml -j 6
--record`, on the final database of its ECO) ends in **SIGNOFF PASS** with
28 checks passed and none failed: setup +14.2 ps at SS, hold +7.1 ps at FF,
clock slew 37.9 ps at TT, port skew 53.2 ps against 58.8 ps, static drop
0.2596% VDD and 0.3214% VSS against its 0.5% share, power 55.36 mW, no DRC
or router violation, gatesim 24 of 24 (MBIST on the final netlist among
them). The top is built on this lane's views.

**Top.** Below the unit roots the top's clock is built by the project's own
scripts (`flow/pre_cts_top.tcl`, `flow/post_cts_top.tcl`): each unit's
ungated loads are split by place into roots of their own, a clock gate
whose registers spread over 60 um is cloned per part, a gate or clone that
stands over 60 um from the logic that forms its enable gets its own copy of
that logic's paths from the inputs whose way through the logic is the
longer by over 60 um, and the unit roots are balanced again on the first
global routes (`flow/clock_rebalance.tcl`). The top's ECO (`flow/eco.tcl`)
runs in three passes on its final stage: the first (variant `eco1`)
repairs and routes every net again; the second (variant `eco`, on the
first) and the third (variant `eco_pass3`, on the second,
`flow/eco_top.mk`) repair on the extracted wires of the pass before and
route only the nets that they change, or every net where that route stops
on a pin without access. On the top, a net still over the slew limit after
the slew repair gets repeaters by its far loads. Each pass also delays the endpoints that the
sign-off modes' own sessions read under the hold margin. The views,
sign-off, hand-off and the own checks read the third pass's final database
(`FLOW_TOP_FINAL` in `flow/flow.mk`).

The pictures colour the cells by the unit that holds them
(`scripts/layout_picture.py`, which prints the key). In the lane picture the
four register files stand on the west edge. The top picture above is the
closure-13 top's final database (its third ECO pass), on the closure-12
lane's views.
| colour | lane picture | top picture |
|---|---|---|
| orange | `u_kalman` | `u_cand_path` (duplicate finder, candidate store logic, dispatcher) |
| blue | `u_union` | `u_return` |
| green | `u_output` | cells at the top level (clock trunk and trees, root delays, scan and hold buffers) |
| purple | `u_input_buffer` | `u_stub_store` |
| red | cells at the lane's top level (scan and port buffers) | `u_axi` |
| light orange | `u_feed` | `u_input` |
| light blue | `u_slot_table` | `u_counters` |
| light green | `u_prep` | `u_mbist` |
| lavender | `u_config` | `u_clock` |
| dark grey | the first list register file's wrapper | `u_reset` |
| brown | the r-phi register file's wrapper | one scan lockup latch at the top level |
| pink | the second list register file's wrapper | one lane scan output buffer at the top level |
| slate blue | register files | SRAMs (stub banks in the arms, candidate stores in the spine) |
| charcoal | | the four lanes |

![Refit lane of run closure-9, final stage after its ECO](doc/pictures/kf_lane_final.png)

**RTL freeze.** The RTL of both levels is frozen from commit 08d8bbf on. Two
changes have been made since. The first, for a listed accuracy miss, makes the chi-square residual
of `kf_kalman` is 18 bits wide (commit 67dd5ac, `runs/bench-chi-square.rst`).
A second, for four faults at the west ports that the bench's cases
`stream_first`, `cand_ahead`, `ready_start` and `tag_eight` show, changes the top's input
stage, finder and dispatcher (commit d8354c6, `runs/closure-11.rst`).
The outlines are goals of the limits: 156.6 x 162.0 um (25,369 um2) for the
lane and 351.54 x 351.54 um (123,581 um2) for the top.

## Using this repository

The project needs these installed tools: the `signoff` command (the project's
sign-off; only its SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts in
`$FLOW_HOME` with the ASAP7 platform, OpenROAD, Yosys with `read_slang`,
Verilator, Icarus Verilog and Python 3.

| command | what it does |
|---|---|
| `make ci` | the test command: the checks that CI runs (below) |
| `make function` | `signoff run --only lock,design,bench,mutants,coverage` at both levels |
| `make lane-place`, `make top-place` | the flow of each level through placement, restartable by stage |
| `make lane-route`, `make lane-final`, `make top-final` | clock tree, routing, fill, final report and GDS of each level |
| `make lane-eco`, `make lane-eco-route`, `make lane-eco-final`, `make top-eco`, `make top-eco-route`, `make top-eco-final` | the scripted ECO on the routed level (`flow/eco.tcl`, ORFS variant `eco`, six threads always) up to its placed and globally routed database (at the top, after each sign-off mode's hold is timed at SS and FF in a session of its own by `flow/mode_hold.sh`), its detailed route in a session of its own (`flow/eco_route.tcl`: the changed nets first, every net where that stops), then its fill, final report and GDS: the lane's final database. The top runs it in three passes: `make top-eco1`, `top-eco1-route`, `top-eco1-final` (variant `eco1`, every net routed again) on its final stage, then the `eco` variant on `eco1` and `make top-eco_pass3`, `top-eco_pass3-route`, `top-eco_pass3-final` (variant `eco_pass3`, the top's final database) on `eco`, each with only the changed nets routed again |
| `make lane-views`, `make top-views` | LEF, GDS and a Liberty view per corner, each corner in a session of its own, from each level's ECO |
| `make lane-views-cts` | the lane's views from its tree database in `build/kf_lane/views_cts`, for probes of the top while the lane routes: `make top-grt LANE_VIEWS=$PWD/build/kf_lane/views_cts` builds these views instead of the routed lane's, and the top's stages from synthesis on are built again when the routed lane's views are given (run closure-11) |
| `make top-probe PROBE_STAGE=3_place` (or `4_cts`) | global routing of the top's placed or tree database with a congestion map over the placement picture (`flow/grt_probe.tcl`) |
| `make lane-budgets BUDGET_STAGE=4_cts` | the lane interfaces' budgets as the top's paths use them (`scripts/lane_budgets.tcl`) |
| `make handoff` | the hand-off views of both levels in `build/handoff/` with a manifest (`scripts/handoff.mk`) |
| `make power-table`, `make ir-pictures`, `make mbist-final` | the power table of `doc/power.rst`, the drop maps of both levels, and the MBIST runs of the judged final netlists |
| `make signoff` | both levels rebuilt to GDS, `signoff run` on the lane and then on the top, and the project's own checks (`make -k signoff` runs every part) |
| `make own-checks` | the project's own checks below, with their self-tests |
| `make cases` | regenerates `tests/cases/` from the reference model |

The project's own checks cover what the sign-off command does not judge. Each
has a self-test that plants a fault and must fail.

| command | check |
|---|---|
| `make four-state` | Icarus, four-state and without random starts: no control output unknown after reset |
| `make scan-shift-lane`, `make scan-shift-top` | every scan chain traced in the netlist and shifted in Verilator, bit by bit, with its own inversion |
| `make power-ratio` | idle and quarter-load standard-cell power against full load, from the bench's activity on the netlist |
| `make physical-checks` | clock-gate share, SLVT share, utilization of both levels and plain channel widths |
| `make flat-timing` | both netlists timed together with each lane copy's parasitics, in every mode at SS and FF |
| `make drc-nested` | stands in for sign-off's DRC rule M4.W.3 at the top, which sign-off judges without the register files nested in the lanes (a `tool:` row): every marker of the rule in the last top sign-off run must lie on a supply pin of a nested register file; its self-test adds a marker off those pins |

MBIST on the final netlist and the SRAM idle rule are checked by the sign-off
command's gate-level simulation, which runs every bench run (`mbist`,
`mbist_fault` and `idle` among them) on the final netlist, so no own script
repeats them. The four-state simulation runs the bench in Icarus from a copy
in which two constructs that Icarus does not take (a variable used before its
declaration and a `ref` task argument) are rewritten by the script.

`make ci` runs these parts side by side, four at a time on four cores each: a
check that `tests/cases/` is what the model gives; `signoff run --only
lock,design,bench,mutants,coverage` at both levels; the lane flow through global
placement with `flow/check_flow.py`, which fails on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an unconnected supply;
`scripts/check_floorplan.py` on the placed lane and its self-test; `signoff run
--early` on the lane's placed database and on the top's synthesized netlist.
A rehearsal of `.ci/run` on a clone of commit 3542fc8 (the flow of run
closure-13), with an empty HOME and an empty build folder, passed in 876
seconds (14.6 minutes).

## Known weaknesses of the flow

- `make -n` is not a dry run here: the recipes call make, so the stage checks
  run, and a stale stage's stamp is deleted.
- A stage's stamp takes the hash of its inputs from when it started, and a
  stage whose inputs change while it runs fails at its end and must run again
  (`flow/stage.py`). Shared settings such as `flow/opaleye_kf/config.mk` are
  inputs of every stage of their level, so editing them beside a run of that
  level stops the run's stages; trial runs of the top in run closure-1 ran from
  copies of the checkout in a build folder of their own for that reason.
- The repair after the lane's global routing inserts about one hold buffer a
  pass, each followed by an incremental global route, and took 40.7 minutes
  in run closure-4 (271 endpoints).
- The top's clock below the unit roots is built by `flow/pre_cts_top.tcl`
  (clusters of registers, clusters of clusters, chains of buffers from each
  gate and group buffer) and balanced by `flow/post_cts_top.tcl` with strings
  of LVT BUFx4 ahead of each gate and root driver, because the lanes'
  registers sit about 920 ps down the clock at SS. The strings' delay counts
  come nearest at SS and FF together, and paths whose own scaling from FF to
  SS differs stay off: the return unit's output registers arrive about 67 ps
  after the lanes' registers at SS in the tree stage of trial H of run
  closure-4, and on time at FF.
- The tree builder is left only the four lane-gate nets at the top; the
  clock nets built by the top's scripts are not repaired by the builder, so
  their slew rests on the cluster sizes and chain spacing of
  `flow/opaleye_kf/config.mk`.
- The duplicates tool lists like-shaped lines in the top's clock scripts:
  the buffer creation of the unit and of the group roots in
  `flow/pre_cts_top.tcl`, and the count of registers below a clock net in
  `flow/pre_cts_top.tcl` and `flow/eco.tcl`; neither is folded. In the
  change of run closure-11 it lists the input stage's port list against the
  top's, two set-and-clear loops of flags in the dispatcher, and the bench's
  resets of its counters between tests; these are left as they are. It
  also lists the closure-11 top's third and fourth ECO passes
  (`runs/probes/closure-11-eco-passes/`) against each other and against
  the probe of the third, which are kept as they ran.
- Moving the lane's M5 straps to 4.2 um (a probe of closure-6) put a pair
  into the south-east pin corner, whose global route then overflowed; the
  grid of commit d13c6e5 keeps them at 0.3 um.
- The lane's hold at FF has 7.1 ps to spare at sign-off (run closure-9; 3.7
  ps in closure-7) where the flow's view had the ECO's 14 ps margin: the two
  views differ by 6.5 to 10 ps at FF in every lane sign-off so far.
- The requirement's duplicate invariant is not met (see its row in the
  targets table): a group that has closed can no longer be merged, so a later
  merge of two open groups can give a track that shares the threshold of
  stubs with it.
- The fixed-point fit misses the accuracy target on a few random tracks of
  four and five stubs: at the reset configuration 655 in a million four-stub
  tracks (up to 5.2 LSB in curvature), and with registers within a factor of
  two of their reset values 2,265 in a million (up to 9.3 LSB), with more at
  low momentum or on the outer layers alone (`python3 -m model.accuracy`,
  figures in the specification's section on the accuracy of the fit).
- The six-stub rate of 3.0 cycles per track holds with one candidate per
  track (the `six_stub` run). With merged tracks a probe of the input-stream
  review measured 3.138 cycles per track at 1.5 candidates per track and
  4.665 at 2.0 (3.674 and 4.610 on the RTL before commit d8354c6). Each
  member takes a dispatch word and every merge stops the finder for two
  cycles; which of the two sets the rate was not measured
  (`doc/design_review.rst`, input stream review).
- The bench judges the chi-square against the double fit only on tracks of
  four or more stubs. On shorter tracks the fixed-point fit misses the bound
  (three three-stub tracks of the backpressure run by up to 0.52) and 98 short
  or saturated tracks are more than 2 LSB off in their parameters
  (`runs/bench-chi-square.rst`).
- The top's ECO runs in three passes. The first routes every net again, in
  global and in detailed routing (`OPALEYE_ECO_GLOBAL_ROUTE=full`), because
  the incremental global route of its many hold buffers ran 20 to 80
  minutes in the maze router without ending (closure-6). The second and the
  third route only the nets that they change; where that route stops on a pin without an
  access point (DRT-1231) it takes away the wires of that pin's cell and
  routes again, up to three times, and then the make rule routes every net
  again. A stopped incremental route is not undone before the next start,
  so each restart begins with the violations that the last one left: in
  closure-10 and closure-11 the restarts ended or stood at thousands of
  violations after 43 to 53 minutes before the full reroute ran (70
  minutes in closure-11, where the third restart was stopped by hand).
- The ECO's own sessions time the implementation mode with both corners
  loaded; the sign-off modes' hold is timed in sessions of their own
  (`flow/mode_hold.tcl`, one mode and one corner each, as sign-off), and
  the ECO delays what they list with cells counted from the kit's tables,
  not timed again in those modes before routing. Sign-off times shift with
  no case analysis, and the sessions follow it by leaving the mode's case
  analysis out.
- The ECO's legalizer moves new cells up to about 100 um from where its
  repairs put them, with every routed cell locked (108 um in the first
  pass and 80 um in the second on the closure-8 top); freeing the routed
  cells within 4 um of each new one did not change that (a trial of
  closure-8).
- The return unit's output clock gates (`u_return/u_held_gate`,
  `u_out_gate`) and entry gates drive registers spread over up to 151 um,
  and a gate whose registers spread over 60 um is cloned per part, each
  clone by its registers (`flow/pre_cts_top.tcl`). The logic that forms
  the shared enable stands where global placement put it before the clones
  existed, by the unit's centre, while the enables' critical inputs
  (`track_ready` from the east edge, the lanes' `ret_valid`) come from
  elsewhere. The tree stage therefore gives each gate or clone that stands
  over 60 um from its enable's driver a copy of the cells on the paths from
  the enable logic's inputs whose way through that driver is the longer by
  over 60 um, with its other inputs buffered at their sources; where those
  cells are over 12 within 8 levels (some of the finder's gates, 13 to 25
  cells) the gate is left. On the closure-12 top, whose copies were chosen
  by which of the two a source stood nearer, a lane 3 entry gate's clone
  147 um from `ret_valid` took no copy and missed setup by 27.6 ps at SS;
  with the present test the same tree stage copies 61 gates' paths
  (closure-13). A clone can be left with one register, which costs a gate
  and saves nothing.
- The lane's views hold one clock-to-output arc a pin, which sign-off takes
  for hold as well as setup: for lane 3's `ret_data[114]` at FF it reads
  274.4 ps from the lane's clock pin after its early derate, where the path
  in the lane's netlist takes 250.4 ps. Hold of the lanes' outputs is
  therefore judged by flat timing (`make flat-timing`), and no stage of the
  flow reads flat timing: on the closure-13 top it reads that pin into its
  return entry register 0.6 ps short of hold at FF, where sign-off reads
  the top's hold met (+8.0 ps at FF), and the ECO, which times the lane's
  view, did not take it.
- `make flat-timing` runs in sta without the database, so `at_mean_arrival`
  of sign-off's SDC library, which picks the port budgets' reference
  register, counts every register, the lanes' 54,680 among them, where
  sign-off counts the top's alone. Its port paths are therefore not
  sign-off's: on the closure-13 top it reads `axi_arvalid` into the AXI
  read gate's enable 1.6 ps short of hold at FF in shift, which sign-off
  reads met.
- The top's input ports need about 120 ps of hold delay per bit at SS: the
  port budgets count from the register nearest the mean of all the top's
  registers, the input registers capture at their late arrival, and no
  common clock path is credited between the two. The ECO's hold repair takes
  the kit's HB4xp67 hold buffers for them (1,274 in the first pass of
  closure-7).
- The tree stage's hold estimate does not hold after routing: +15.0 ps on the
  placement estimate in closure-6, -101.9 ps on the routed top of closure-7 in the ECO's view
  (closure-7).
- The cluster trees below the top's gates balance chain counts, not lengths,
  and each chain's way is an L between its driver and its load that keeps
  off the lanes and memories where the other L does; a chain whose both
  ways cross a block is laid through it (a closure-9 build: along the east
  arm's stub banks, three nets at 19 to 21 fF at global route, the output
  registers 92.7 ps late), and the tree stage estimates each chain net as a
  straight wire. The return unit's output and held gates, at the east end
  of the arm, hang on a trunk root of their own, and the unit roots are
  balanced again on the first global routes; a chain below a root that the
  global router takes around the banks is still counted on its straight
  length at the tree stage.
- The balance on the global routes (`flow/clock_rebalance.tcl`) moves only
  the unit roots' strings, by whole BUFx4 (26.3 ps at SS, 15.2 ps at FF),
  counted at SS and FF together; it does not move the gates' strings within
  a unit or the lanes. Two subtrees stay apart at SS and FF: the control
  clock's gate (`u_ctrl_gate`, 67.6 ps early at SS and 92.7 ps late at FF on
  the closure-10 global routes) and the lane lockups, timed on their
  falling edge (10.7 to 16.7 ps late at SS and 37.0 to 41.0 ps early at FF
  after the step), so no whole count of buffers brings them to the lanes at
  both corners.
- The driver lookup of a net is written twice, in `flow/pre_cts_top.tcl`
  (tree stage) and `flow/clock_rebalance.tcl` (global routing), which do not
  share a file that both stages read (the duplicates tool lists the pair).
- Sign-off's drc of the top takes the top's own black boxes as their LEF
  pins but not the register files inside the lanes' GDS, so the lane's
  register-file vias stand alone there and break M4.W.3 (658 markers); the
  row is marked `tool:` and `make drc-nested` (`scripts/drc_nested_macros.py`)
  stands in: every marker must lie on a nested register file's supply pin.
- The ECO moves a register that stands more than 20 um from its clock net
  with over 55 ps of clock slew to its net's driver (commit f4e566f), and
  buffers each output of a moved register at the register; the nets that it
  lengthens are timed on placement estimates in that pass.
- Every ECO pass judges the nets that it makes or changes on placement
  estimates, which time a wire by its pins' span, and the detailed router
  lays some of them far longer where the stub store's memories fill the
  channel between the lanes: a tenth of the top's two-pin nets of 20 to 160
  um ran 1.8 to 2.2 times their span or more on the first pass's route of
  closure-12. Each pass repairs what the route before it lengthened, and
  what the last pass's own route lengthens is seen only at sign-off. On the
  closure-13 top the second pass's final database read setup -44.7 ps at
  SS and 93 slew pins (a probe of sign-off's checks), and the third pass's
  passes both; its view read +12.51 ps, sign-off +12.6 ps. The first pass's
  repeaters are laid again by its full reroute: a repeater's input wire ran
  347 um for a span of 76 um across the stub banks (0.626 ns of slew), which
  the second pass repaired. A lane output over the limit with its loads
  within 40 um of its pin takes no repeater, since the repeaters go by
  distance from the pin (in a probe of a third pass on the closure-12 top,
  lane 1's `bank_addr[13]`, 256 um of wire to a wire and a hold buffer in
  the channel, 0.347 ns at SS).
- The top's mutation check (the recorded sign-off run of the closure-13
  top, bench of commit c0596ed) passes its bars with two survivors: 29
  of 30 mutants and 19 of 20 control mutants caught. Mutant 94 (`end_write`
  stuck at 1 in lane 3's filter clock-gate enable) is caught by the case
  `ring_phase` of the twelfth run, which repeats `stall_timing`'s probe with
  its last group sent to lane 3; mutant 19 (lane 0's track credits reset to
  0), a survivor of earlier draws, by the six_stub run's throughput bound.
  Mutant 108 (`applying` inverted in the finder's slot relabel of the
  entries) is reached in the duplicates run, where a merge drops the group
  of the entry just behind the window, and gives the same outputs: that
  entry's slot is read only while it is its group's tail, which it never is
  while the slot is stale, and it is overwritten at the next shift. A
  simulation that compared every output port in every cycle of all twelve
  runs found no difference, and no proof was run. Mutant 25
  (`u_clock.force_on` stuck at 1) keeps the root clock gates open; the same
  comparison found no difference, and by reading every register behind
  those gates has an enable of its own, though not every register of the
  stub store and the candidate path was read. No test catches 25 or 108.
- The dispatcher's address-order scan (commit d8354c6) takes the candidate
  macro's read data straight into its output gate enable and its dispatch
  registers. On the closure-13 top the core clock's worst setup path at SS
  runs there: the macro's `rd_out[123]`, a closure flag of the store word,
  into the dispatcher's data registers, +12.6 ps at sign-off. On the
  closure-12 top's final stage before its ECO passes a probe of sign-off's
  slack read -28.6 ps at SS from the store's `pending_buffer` into the
  dispatcher's scan gate enable, which the passes repaired.
- The lane's mutation check (the closure-12 lane's sign-off runs,
  bench of commit c0596ed) passes its bars with two of its 20 control mutants
  surviving: 96 (the union's `end_write` loses its reset term) and 109
  (slot 7's r-phi result gate enable loses its reset term). By reading, not
  by a proof, neither can change a port: `end_write` is wrongly high only in
  the first cycle of a lane reset, and its loads take it while they are still
  in reset, where the only write it makes is overwritten by the first push
  after reset; `rphi_value` reaches `ret_data` only once slot 7's r-z result
  has set `finished[7]`, a cycle after its r-phi result was written. A core
  reset shorter than the interface's minimum, which might show 96, was not
  simulated. Three earlier survivors are caught by cases of the twelfth
  bench run: 90 (a register file collar's gate enable without its reset
  term) by `mbist_abort`, a memory test stopped early and followed by the
  core reset and a full test; 92 (`u_feed.busy` held high) by
  `stall_timing`; 99 (a member of a group made to wait for `leader_ok`) by
  `last_slot`, in which each lane's twentieth leader takes its last track
  slot under a stall. `stall_timing` checks that one event, sent after a
  core reset and a stall of 300, 304 or 310 cycles, always takes the same
  time (181 cycles); that rests on every idle unit being clock gated and
  keeping its state, not on a rule of the interface.
- The ECO's port-register step also moves the lanes' scan lockup leaves,
  which sign-off does not count as port registers in the func mode (the
  step follows the scan output ports too).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/` | the top-level testbench and the behavioural SRAM models |
| `model/` | the bit-exact Python reference model and the case generator |
| `tests/cases/` | generated stimulus and expected output of the bench |
| `constraints/` | SDC of both levels, one file per level for the modes `func`, `shift` and `mbist` |
| `flow/` | ORFS configuration, Tcl hooks, floorplan generation, scan insertion |
| `scripts/` | floorplan check, placed-timing report, layout picture |
| `signoff/` | sign-off configurations, the locked limits and the list of open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | the runs table, a record of each run that decided something, their pictures, and the scripts of probes and of ECO passes that are not part of the flow (`runs/probes/`, each with the commit at which it ran in its run record; the closure-11 top's third and fourth passes ran at commit 5ff0e73) |
