# Opaleye-KF

Opaleye-KF is the duplicate-merging Kalman refit engine of a Level-1 track-trigger
processor. It takes the stubs and candidate tracks of one detector sector, merges
candidates that share stubs, refits each merged track with a beamline-constrained
linearized Kalman filter in two decoupled views, and returns the fitted tracks in
event order. It is built in ASAP7 at 850 MHz with OpenROAD-flow-scripts as a top
level (`opaleye_kf`) and four copies of one hardened refit lane (`kf_lane`), with
26 SRAM macros.

![Refit lane of run closure-4, final stage after its ECO](doc/pictures/kf_lane_final.png)

**This design is not signed off.** Run closure-6 (`runs/closure-6.rst`) took
the top through its ECO and a full sign-off run for the first time since
closure-2; the lane's last full sign-off run is that of closure-5. Neither
level passes.

The lane's sign-off run of closure-5 (`signoff run signoff/kf_lane.toml
--record`, on the final database of its ECO) passes 26 checks, among them
equiv, LVS, DRC, routing, grid, parasitics, crossings, macros, electrical,
slack in every mode and corner (setup +14.9 ps, hold +7.8 ps at FF), clocks,
gatesim (22 of 22), bench, coverage, mutants, size and power (55.36 mW). Its
one open item is the static drop at its west register files (0.693% VDD,
0.725% VSS against its 0.5% share). Commit d13c6e5 changes the lane's grid for it: M6
straps every 2.7 um, register-file straps 0.216 um wide, and the register
files' clock buffers on the first M5 strap beyond their halos, where the
rails begin. A lane rebuilt on it in closure-6 routed to no router violation,
and `signoff run --only ir` on its final stage before the ECO read 0.26% VDD
and 0.32% VSS; its ECO, views and full sign-off run, and the top on its views,
are still to run, so the lane figures below are those of closure-5.

The top was built in closure-6 on the lane views of closure-5 at the
specification's 55% (351.54 um square), with a hold-only repair after the
tree stage's repair (commit 710b6e3) and an ECO that takes the kit's hold
buffers, routes every net again in global routing and routes the level in a
session of its own (commits a9561ab and 920adbc): the ECO's detailed route
ended at 0 violations. Its sign-off run (`signoff run signoff/opaleye_kf.toml
--record`, on the ECO's final database) ends in SIGNOFF FAIL with 24 checks passed, among
them routing, DRC, LVS, IR (1.44% VDD / 1.56% VSS against 1.9%), grid,
parasitics, crossings, equiv, gatesim (22 of 22, so MBIST passes on the
top's final netlist), bench, coverage, mutants, corners, constrained, sdc,
exceptions, placement, size and power (274.6 mW with each lane at its own
run's 55.36 mW). It fails electrical (88 slew pins at SS, worst 0.578 ns
against 0.32 ns, and one hold buffer at 24.6 fF against 23.04 fF) and clocks
(clock slew 105.9 ps at TT on 232 pins, port skew 117.1 ps at SS on 121 of
371 port registers), and leaves slack open (setup -150.6 ps at SS on 7
endpoints, a lane output into the stub store through three BUFx2 wire
buffers of the ECO's slew repair; hold -59.0 ps at FF on 107 endpoints, the
return unit's scan paths) and levels (the lane's run fails). The ECO's own
view had read setup +17.3 ps and hold +14.0 ps. The clock slew and most of
the port skew come from the ECO itself: it hung about 120 late port
registers of the return unit one buffer up, against the mean of its own 617
port registers (982.9 ps) rather than the 371 that sign-off counts (911.5
ps), onto nets that had driven their leaf buffers. `make physical-checks`
and `make flat-timing` were not run on this top.

The pictures colour the cells by the unit that holds them
(`scripts/layout_picture.py`, which prints the key). In the lane picture the
four register files stand on the west edge. The top picture
(`runs/pictures/closure-6-top-final.png`) is the top of run closure-6 (on the
closure-5 lane views) at the final stage of its ECO.

| colour | lane picture | top picture |
|---|---|---|
| orange | `u_kalman` | `u_cand_path` (duplicate finder, candidate store logic, dispatcher) |
| blue | `u_union` | `u_return` |
| green | `u_output` | `u_stub_store` |
| purple | `u_input_buffer` | cells at the top level (clock trunk and trees, root delays, scan and hold buffers) |
| red | cells at the lane's top level (scan and port buffers) | `u_axi` |
| light orange | `u_feed` | `u_input` |
| light blue | `u_slot_table` | `u_counters` |
| light green | `u_prep` | `u_mbist` |
| lavender | `u_config` | `u_clock` |
| dark grey | the first list register file's wrapper | `u_reset` |
| brown | the r-phi register file's wrapper | one scan lockup latch at the top level |
| pink | the second list register file's wrapper | one scan input buffer at the top level |
| slate blue | register files | SRAMs (stub banks in the arms, candidate stores in the spine) |
| charcoal | | the four lanes |

![Top of run closure-6 on the closure-5 lane views, final stage of its ECO](runs/pictures/closure-6-top-final.png)

**RTL freeze.** The RTL of both levels is frozen from commit 08d8bbf on. One
change has been made since, for a listed accuracy miss: the chi-square residual
of `kf_kalman` is 18 bits wide (commit 67dd5ac, `runs/bench-chi-square.rst`).
The outlines are goals of the limits: 156.6 x 162.0 um (25,369 um2) for the
lane and 351.54 x 351.54 um (123,581 um2) for the top.

## Targets and results

Figures come from the runs named in the last column; `runs/runs.rst` lists every
run. Lane figures are the sign-off command's on the final lane of run closure-5
(its ECO on the routed lane of closure-4) unless a row says otherwise; top
figures are from the sign-off run of closure-6 on the top's ECO final database
(built on the closure-5 lane views), unless a row names another run. Slack is at every mode and
corner with 5% OCV. The specification's targets apply at sign-off, which
neither level has passed.

| target (the specification's) | measured | run |
|---|---|---|
| core clock 850 MHz (1.176 ns), setup at SS | lane met, +14.9 ps; top -150.6 ps on 7 of 17,650 endpoints (a lane output into the stub store through the ECO's wire buffers) | closure-5 lane, closure-6 top |
| hold 8 ps uncertainty at SS and FF | lane met, +7.8 ps at FF; top -10.9 ps at SS on 1 endpoint, -59.0 ps at FF on 107 (125 in shift) | closure-5 lane, closure-6 top |
| eight-stub merged tracks per 382-cycle slot, at least 90 | 91.89 (the workload offers 92 per slot) | bench `test=workload` |
| cycles per six-stub track, at most 3.0 | 3.000 | bench `test=six_stub` |
| size: lane 85,000 cells (corrected from 26,000), top 36,000 | lane 86,607 synthesized, 82,057 without buffers and ties (size check passes); top 37,489 synthesized | closure-1, top-route-3 |
| outline: lane 25,370 um2, top 123,581 um2 | lane 156.6 x 162.0 um (25,369 um2); top 351.54 um square (123,580 um2), routed by its own stages and by its ECO to no router violation | closure-4, closure-6 |
| `WINDOW_DEPTH` 12 to 24, nearest 122,000 in all | 12 (every depth leaves the design far above 122,000) | `doc/specification.rst`, Window depth |
| SLVT at most 32% of instances | lane 0%; top 19.76%; 2.06% of all instances with each lane counted four times | `make physical-checks` on the closure-5 top (final stage before its ECO) and the closure-4 lane |
| starting utilization 54% lane, 55% top | lane 54.4% starting, 56.7% final; top 55.1% starting, 58.4% final at 351.54 um, routed without overflow or router violation in its own stages | `make physical-checks` on the closure-5 top (before its ECO) and the closure-4 lane |
| pins by interface, bank rows interleaved by lane | `scripts/check_floorplan.py` passes on the placed lane and on the placed top (bank rows 2, 0, 2, 0 and 1, 3, 1, 3), and its self-test reports a planted `bank_` pin off the arm edge and a planted bank swap | closure-1 |
| at least 92% of flip-flops behind clock gates | 99.91% of 62,535 (fine gates alone 98.83%) | `make physical-checks` on the closure-5 top (before its ECO) and the closure-4 lane |
| no SRAM enabled in idle outside MBIST | the macro models flag any access in the idle run, on the RTL and on the final netlists | bench `test=idle`, gatesim |
| idle power at most 15% of full load, quarter load at most 40% | idle 2.5%, quarter load 32.6% of 170.3 mW (standard cells, final netlists with parasitics) | `make power-ratio` on the finals of lane-route-2 and top-route-3 |
| static IR drop at most 3% per rail at 1.25 times workload power (top 1.9%, lane 0.5%) | lane 0.693% VDD / 0.725% VSS against its 0.5% share, fed at the top's M7 crossings (0.26% VDD / 0.32% VSS on the grid of commit d13c6e5 in `signoff run --only ir` on a lane rebuilt on it in closure-6, before its ECO); top 1.44% VDD / 1.56% VSS on the bump mesh (passes) | closure-5 lane sign-off, closure-6 top |
| clock slew at most 60 ps, port skew within 5% of the period | lane: both met; top: clock slew 105.9 ps at TT on 232 of 7,903 pins, port skew 117.1 ps at SS on 121 of 371 port registers against 58.8 ps (both from the ECO's move of about 120 port registers; before the ECO in closure-5: 24.0 ps, and 1 of 371 over) | closure-5 lane, closure-6 top |
| MBIST passing on the final netlist | `mbist` and `mbist_fault` pass in gate-level simulation on the final netlists of both levels (gatesim 22 of 22 at each) | gatesim of the lane's sign-off run of closure-5 and the top's of closure-6 |
| scan chains of at most 1,500 | 12 chains per lane (longest 1,140), 56 at the top (longest 982); the shift simulation passed through every chain of the lane of closure-2 and of the top of top-route-3 | `scripts/check_floorplan.py`, `make scan-shift-lane scan-shift-top` |
| bench, coverage, mutants | 11 runs pass with the chi-square judged against the double fit; coverage and mutants pass at both levels | `signoff run --only lock,design,bench,mutants,coverage` at both levels, CI |
| DRC, LVS, routing | pass at both levels (no router violation); DRC on the deck's 260 of 1,296 windows at the top | closure-5 lane, closure-6 top |

Open items stand in `signoff/pending`, each with its figure and cause. Of the
project's own checks, `make physical-checks` and `make flat-timing` last ran on
the closure-5 top before its ECO with the closure-4 lane (with
`PHYS_TOP_RESULTS` naming the top's base variant), not on the closure-6 top;
the rest of `make own-checks` last ran on the finals of lane-route-2 and
top-route-3, and the lane's scan shift on the lane of closure-2. The hand-off
(`make handoff`, the power table, the drop maps, `make signoff` from a clean
clone) has not been built from the closure-6 databases.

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
| `make lane-eco`, `make lane-eco-route`, `make lane-eco-final`, `make top-eco`, `make top-eco-route`, `make top-eco-final` | the scripted ECO on the routed level (`flow/eco.tcl`, ORFS variant `eco`, six threads always) up to its placed and globally routed database, its detailed route in a session of its own (`flow/eco_route.tcl`: the changed nets first, every net where that stops), then its fill, final report and GDS: the level's final database. The top runs it in two passes: `make top-eco1`, `top-eco1-route`, `top-eco1-final` (variant `eco1`, every net routed again) on its final stage, then the `eco` variant on `eco1` with only the changed nets routed again |
| `make lane-views`, `make top-views` | LEF, GDS and a Liberty view per corner, each corner in a session of its own, from each level's ECO |
| `make lane-views-cts` | the lane's views from its tree database in `build/kf_lane/views_cts`, for probes of the top while the lane routes (`LANE_VIEWS=$PWD/build/kf_lane/views_cts`) |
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
A rehearsal of `.ci/run` on a clone of commit d13c6e5, with an empty HOME and
an empty build folder, passed in 13 minutes 56 seconds (no make error); the
commits after it change only documents, `signoff/pending` and `runs/`.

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
- The duplicates tool lists one pair of like-shaped lines in the top's clock
  scripts: the buffer creation of the unit and of the group roots in
  `flow/pre_cts_top.tcl`; it is not folded.
- The lane's grid of commit d13c6e5 meets the drop at its base final stage
  (closure-6), but no lane built on it has been through its ECO and sign-off;
  moving the lane's M5 straps to 4.2 um instead put a pair into the
  south-east pin corner, whose global route then overflowed.
- The lane's hold at FF has 6.3 ps to spare at sign-off (run closure-4) where
  the flow's view had the ECO's 14 ps margin: the two views differ by 6.5 to
  10 ps at FF in every lane sign-off so far.
- The bench judges the chi-square against the double fit only on tracks of
  four or more stubs. On shorter tracks the fixed-point fit misses the bound
  (three three-stub tracks of the backpressure run by up to 0.52) and 98 short
  or saturated tracks are more than 2 LSB off in their parameters
  (`runs/bench-chi-square.rst`).
- The top's ECO routes every net again, in global and in detailed routing
  (`OPALEYE_ECO_GLOBAL_ROUTE=full`, 35 minutes of detailed routing in run
  closure-6), because its incremental global route ran 20 to 80 minutes in
  the maze router without ending; the lane's ECO still routes only the nets
  that it changes.
- The top's ECO judges port skew against the mean of its own 617 port
  registers (982.9 ps at SS in closure-6), while sign-off counts 371 (911.5
  ps): it hung about 120 late port registers of the return unit one buffer
  up, which left 121 of 371 over the skew limit and the clock slew at 105.9
  ps on 232 pins, where the top before its ECO had 1 register over and 24.0
  ps (closure-5).
- The top's input ports need about 120 ps of hold delay per bit at SS: the
  port budgets count from the register nearest the mean of all the top's
  registers (`u_clock/lane_clock_on[2]`, early arrival 824.2 ps at SS), the
  input registers capture at their late arrival (about 966 ps), and no common
  clock path is credited between the two. The ECO's hold repair takes the
  kit's HB4xp67 hold buffers for them (1,170 in closure-6 where BUFx2 took
  2,695); one of them drives 24.6 fF, over its 23.04 fF limit.
- The tree stage's hold estimate does not hold after routing: +15.0 ps on the
  placement estimate, -135.4 ps on the routed top in the ECO's view
  (closure-6).
- The top's clock gates stand where placement left them, and the cluster
  trees below them balance chain counts, not lengths: in the placed top of
  closure-6, 29 of 181 gates sat over 30 um from the middle of their
  registers (``u_return/u_out_gate`` 152 um, the return entries' gates 45 to
  48 um), and a return entry of lane 1 reached its last register 179 ps after its
  gate through chains that ran back west (a trial script on the tree stage).
- The ECO's own view and sign-off differ by 168 ps of setup on the top: the
  ECO read +17.3 ps, sign-off -150.6 ps on a lane output into the stub store
  through three BUFx2 wire buffers that the ECO's slew repair placed on its
  estimate of the new wire.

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
| `runs/` | the runs table and a record of each run that decided something |
