# Opaleye-KF

Opaleye-KF is the duplicate-merging Kalman refit engine of a Level-1 track-trigger
processor. It takes the stubs and candidate tracks of one detector sector, merges
candidates that share stubs, refits each merged track with a beamline-constrained
linearized Kalman filter in two decoupled views, and returns the fitted tracks in
event order. It is built in ASAP7 at 850 MHz with OpenROAD-flow-scripts as a top
level (`opaleye_kf`) and four copies of one hardened refit lane (`kf_lane`), with
26 SRAM macros.

![Refit lane of run closure-4, final stage after its ECO](doc/pictures/kf_lane_final.png)

**This design is not signed off.** The last full lane sign-off is that of
run closure-4 (`runs/closure-4.rst`); run closure-5 (`runs/closure-5.rst`)
changed the lane's ECO and the top's clock, tried denser lane grids, and
rebuilt the top on the closure-4 lane views. The top of closure-5 has no
final database of its ECO, so it has no full sign-off run.

The lane's sign-off run of closure-4 (`signoff run signoff/kf_lane.toml
--record`, on the ECO's final database) passes 25 checks, among them equiv,
LVS, DRC, routing (no router violation), grid, parasitics, crossings, macros,
slack in every mode and corner (setup +15.2 ps, hold +6.3 ps at FF), clocks
(port skew and clock slew), gatesim (22 of 22), bench, coverage, mutants,
size and power (55.4 mW). It leaves two items open: 3 pins of one net over
the slew limit at SS (worst 0.360 ns against 0.32 ns, behind a register that
the ECO moved) and the static drop at its west register files (0.693% VDD,
0.725% VSS against its 0.5% share). For the slew, the ECO now buffers each
output of a register that it moves (commit fcbe9ca); run again on the routed
lane of closure-4, it routed clean, and the lane's sign-off run on it
(closure-5, `--record`) passes 26 checks with setup +14.9 ps and hold +7.8 ps
and no pin over the slew limit; electrical failed only on the pending row of
that slew, which is removed, and the drop is the lane's one open item. For the drop, a probe
of the closure-4 lane with its grid laid again read 0.35% VDD and 0.30% VSS
with M6 straps every 2.7 um, M5 straps from 4.2 um and M5 straps every 0.54
um over the register files, but four lane rebuilds on such grids stopped in
global routing (overflow at the lane's south-east pin corner, and congestion
or a router error in the incremental route after hold repair), so the flow
keeps the closure-4 grid (commit c6021a9) and the drop stays open.

The top was built by its own stages on the closure-4 lane views at the
specification's 55% (351.54 um square). In closure-5 each memory's clock
buffer is made before the tree and joins its unit's registers as a sink of
the cluster tree, and a gate with several chains drives them through one
tree buffer (`flow/pre_cts_top.tcl`). The top routed in its own stages to
no router violation (38.3 minutes). A sign-off run of selected checks on its
final stage before the ECO passes routing, clock slew (24.0 ps at TT), IR
drop (1.44% / 1.56% against 1.9%), grid, LVS, macros, placement, size,
corners, parasitics, sdc, constrained and exceptions, and fails setup (-2.5
ps on one endpoint), hold (-90.9 ps at SS, -90.6 ps at FF on 1,110
endpoints: 426 of them from lane 1 into the return unit's entries; the flow
leaves hold after routing to the ECO), port skew (1 of 371 port registers,
104.3 ps at SS against 58.8 ps, a return entry of lane 1) and 31 slew pins
at SS. `make physical-checks` on that database reads 55.1% starting and
58.4% final utilization and 99.91% of flip-flops gated, and fails the two
plain bands in the upper spine (`plain_channels`). The top's ECO (716 hold
buffers, 6,415 nets to route again) stopped its detailed route on pins with
no access point and its full reroute did not converge (12,220 violations
after seven passes), so it was stopped: the top has no ECO database, no
views and no full sign-off run.

The pictures colour the cells by the unit that holds them
(`scripts/layout_picture.py`, which prints the key). In the lane picture the
four register files stand on the west edge. The top picture
(`runs/pictures/closure-5-top-final.png`) is the top of run closure-5 (on the
closure-4 lane views) at its final stage before the ECO.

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

![Top of run closure-5 on the closure-4 lane views, final stage before its ECO](runs/pictures/closure-5-top-final.png)

**RTL freeze.** The RTL of both levels is frozen from commit 08d8bbf on. One
change has been made since, for a listed accuracy miss: the chi-square residual
of `kf_kalman` is 18 bits wide (commit 67dd5ac, `runs/bench-chi-square.rst`).
The outlines are goals of the limits: 156.6 x 162.0 um (25,369 um2) for the
lane and 351.54 x 351.54 um (123,581 um2) for the top.

## Targets and results

Figures come from the runs named in the last column; `runs/runs.rst` lists every
run. Lane figures are the sign-off command's on the final lane of run closure-4
unless a row says otherwise; top figures are from the sign-off run of selected
checks on the top of run closure-5 (built on the closure-4 lane views) before
its ECO, its last, unless a row names another run. Slack is at every mode and
corner with 5% OCV. The specification's targets apply at sign-off, which
neither level has passed.

| target (the specification's) | measured | run |
|---|---|---|
| core clock 850 MHz (1.176 ns), setup at SS | lane met, +15.2 ps; top -2.5 ps on 1 of 17,650 endpoints (before its ECO) | closure-4 lane, closure-5 top |
| hold 8 ps uncertainty at SS and FF | lane met, +6.3 ps at FF; top -90.9 ps at SS, -90.6 ps at FF on 1,110 endpoints (before its ECO, which repairs hold) | closure-4 lane, closure-5 top |
| eight-stub merged tracks per 382-cycle slot, at least 90 | 91.89 (the workload offers 92 per slot) | bench `test=workload` |
| cycles per six-stub track, at most 3.0 | 3.000 | bench `test=six_stub` |
| size: lane 85,000 cells (corrected from 26,000), top 36,000 | lane 86,607 synthesized, 82,057 without buffers and ties (size check passes); top 37,489 synthesized | closure-1, top-route-3 |
| outline: lane 25,370 um2, top 123,581 um2 | lane 156.6 x 162.0 um (25,369 um2); top 351.54 um square (123,580 um2), routed by its own stages to no router violation | closure-4, closure-5 |
| `WINDOW_DEPTH` 12 to 24, nearest 122,000 in all | 12 (every depth leaves the design far above 122,000) | `doc/specification.rst`, Window depth |
| SLVT at most 32% of instances | lane 0%; top 19.76%; 2.06% of all instances with each lane counted four times | `make physical-checks` on the closure-5 top (final stage before its ECO) and the closure-4 lane |
| starting utilization 54% lane, 55% top | lane 54.4% starting, 56.7% final; top 55.1% starting, 58.4% final at 351.54 um, routed without overflow or router violation in its own stages | `make physical-checks` on the closure-5 top (before its ECO) and the closure-4 lane |
| pins by interface, bank rows interleaved by lane | `scripts/check_floorplan.py` passes on the placed lane and on the placed top (bank rows 2, 0, 2, 0 and 1, 3, 1, 3), and its self-test reports a planted `bank_` pin off the arm edge and a planted bank swap | closure-1 |
| at least 92% of flip-flops behind clock gates | 99.91% of 62,535 (fine gates alone 98.83%) | `make physical-checks` on the closure-5 top (before its ECO) and the closure-4 lane |
| no SRAM enabled in idle outside MBIST | the macro models flag any access in the idle run, on the RTL and on the final netlists | bench `test=idle`, gatesim |
| idle power at most 15% of full load, quarter load at most 40% | idle 2.5%, quarter load 32.6% of 170.3 mW (standard cells, final netlists with parasitics) | `make power-ratio` on the finals of lane-route-2 and top-route-3 |
| static IR drop at most 3% per rail at 1.25 times workload power (top 1.9%, lane 0.5%) | lane 0.693% VDD / 0.725% VSS against its 0.5% share, fed at the top's M7 crossings (denser grids read 0.35% / 0.30% in a probe of closure-5 but did not route); top 1.44% VDD / 1.56% VSS on the bump mesh (passes, before its ECO) | closure-4 lane sign-off, closure-5 |
| clock slew at most 60 ps, port skew within 5% of the period | lane: both met; top: clock slew met (24.0 ps at TT), port skew 104.3 ps at SS on 1 of 371 port registers (122 of 371 in closure-4) against 58.8 ps | closure-4 lane, closure-5 top |
| MBIST passing on the final netlist | `mbist` and `mbist_fault` pass in gate-level simulation on the lane of closure-4; at the top last on the final netlist of top-route-3 | gatesim of each level's sign-off run |
| scan chains of at most 1,500 | 12 chains per lane (longest 1,140), 56 at the top (longest 982); the shift simulation passed through every chain of the lane of closure-2 and of the top of top-route-3 | `scripts/check_floorplan.py`, `make scan-shift-lane scan-shift-top` |
| bench, coverage, mutants | 11 runs pass with the chi-square judged against the double fit; coverage and mutants pass at both levels | `signoff run --only lock,design,bench,mutants,coverage` at both levels, CI |
| DRC, LVS, routing | lane DRC, LVS and routing pass (no router violation), 55.4 mW at the workload; top of closure-5 before its ECO: LVS and routing pass, DRC not run; top of trial T of closure-2: routing, LVS and DRC passed | closure-4 lane, closure-5 top, trial T of closure-2 |

Open items stand in `signoff/pending`, each with its figure and cause. Of the
project's own checks, `make physical-checks` and `make flat-timing` ran on
the closure-5 top before its ECO with the closure-4 lane (with
`PHYS_TOP_RESULTS` naming the top's base variant); the rest of `make
own-checks` last ran on the finals of lane-route-2 and top-route-3, and the
lane's scan shift on the lane of closure-2.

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
| `make lane-eco`, `make lane-eco-route`, `make lane-eco-final`, `make top-eco`, `make top-eco-route`, `make top-eco-final` | the scripted ECO on the routed level (`flow/eco.tcl`, ORFS variant `eco`, six threads always) up to its placed and globally routed database, its detailed route in a session of its own (`flow/eco_route.tcl`: the changed nets first, every net where that stops), then its fill, final report and GDS: the level's final database |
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
A rehearsal of `.ci/run` on a clone of commit c6021a9, with an empty HOME and
an empty build folder, passed in 13 minutes 10 seconds (exit 0); the commits
after it change only documents, `signoff/pending` and `runs/`.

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
- The lane's grid is that of closure-4, whose static drop misses the lane's
  0.5% share at its west register files; the denser grids of run closure-5
  that met it in a probe did not route (`runs/closure-5.rst`).
- The lane's hold at FF has 6.3 ps to spare at sign-off (run closure-4) where
  the flow's view had the ECO's 14 ps margin: the two views differ by 6.5 to
  10 ps at FF in every lane sign-off so far.
- The bench judges the chi-square against the double fit only on tracks of
  four or more stubs. On shorter tracks the fixed-point fit misses the bound
  (three three-stub tracks of the backpressure run by up to 0.52) and 98 short
  or saturated tracks are more than 2 LSB off in their parameters
  (`runs/bench-chi-square.rst`).
- The ECO's detailed route falls back to routing the whole level again when
  its incremental route fails or leaves violations. On the top of closure-5
  (716 hold buffers, 6,415 nets to route again) the incremental route stopped
  three times on scan flops' SE pins with no access point (DRT-1231), and the
  full reroute in the same session went from 35,151 to 12,220 violations in
  seven passes and then hardly moved, while the flow's own detailed route of
  the same top, in a session of its own, ran clean. The top has no ECO
  database until the ECO's routing runs in a session of its own.
- The top's return-unit entries of lane 1 arrive late: one of their
  registers is the only port register over the skew limit (104.3 ps at SS)
  and lane 1's paths into them are 426 of the top's 1,110 hold misses at FF
  before the ECO (run closure-5).
- The top's flow repairs only setup after global routing, and its hold after
  routing is left to the ECO (`make top-eco`), which reroutes every net that
  it touches.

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
