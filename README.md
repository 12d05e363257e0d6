# Opaleye-KF

Opaleye-KF is the duplicate-merging Kalman refit engine of a Level-1 track-trigger
processor. It takes the stubs and candidate tracks of one detector sector, merges
candidates that share stubs, refits each merged track with a beamline-constrained
linearized Kalman filter in two decoupled views, and returns the fitted tracks in
event order. It is built in ASAP7 at 850 MHz with OpenROAD-flow-scripts as a top
level (`opaleye_kf`) and four copies of one hardened refit lane (`kf_lane`), with
26 SRAM macros.

![Refit lane of run closure-1, final stage](doc/pictures/kf_lane_final.png)

**This design is not signed off.** The lane of run closure-2 (the closure
changes of run closure-1 plus a second ECO) passes every sign-off check but
two: 6 pins over the slew limit at SS (worst 0.426 ns against 0.32 ns) and the
static drop at its west register files (0.725% against its 0.5% share). Setup
(+14.9 ps), hold (+0.1 ps at FF), clock slew and port skew now pass. The top
was built on that lane's views at the specification's 55% (351.54 um square):
its tree database routes globally with no overflow and, in a scratch session
without the timing repair, detailed-routes to zero router violations in 31
minutes, where the old floorplan left 9,913. Its own stage run did not reach
a routed database: the hold repair after global routing was stopped after
110 minutes at -12.8 ns of TNS, behind clock gates of the return unit that
drive long wires (`runs/closure-2.rst`). A trial from the same tree database
with a setup-only repair after global routing (trial T) went to GDS with no
router violation, and sign-off passes routing, LVS (no short), DRC (in a run
of its own), macros, placement, size, structure and crossings on it, and fails
setup (-100.9 ps on 10 endpoints), hold (-423.3 ps), port skew (377 ps), clock
slew (423 ps at TT), 177 slew pins, and grid: 1,463 clock buffers were never
connected to the supplies at the top, which also kept the drop analysis from
running (fixed in `flow/post_cts_top.tcl`, not yet built). The pending rows of
the top now carry trial T's figures.

Run closure-3 (`runs/closure-3.rst`) changed the flow and did not sign off
either level. The top now has ICGx4 clock gates, its clock buffers connected
to the supplies, a setup-only repair after global routing and a scripted ECO
stage (`make top-eco`); its stages ran through detailed routing with zero
violations on an interim lane. Three placement-region trials for the return
unit each congested the junction and were dropped; the top's hold and clock
misses come from the tree builder's H-tree below the return's gates, whose
leaf buffers sit up to 100 um from their registers. The lane's ECO was run
twice with a 20 ps hold margin and ended with 153 and then 719 router
violations; the lane database in the build folder is the second, not judged
by sign-off, and the sign-off figures below are still those of closure-2.

The lane's sign-off run of closure-2 (`signoff run signoff/kf_lane.toml
--record`, on the ECO's final database) passes 24 checks, among them equiv,
LVS, DRC, routing, grid, parasitics, crossings, macros, slack, clocks,
gatesim (22 of 22), bench, coverage, mutants, size (86,607 synthesized cells
against the corrected 85,000 x 1.5) and power (55.4 mW); it fails electrical
(the six slew pins) and leaves ir open, each with its row in
`signoff/pending`. The lane was built with the flow of commit 86d1777 and its
ECO of commit 66aff35.

The pictures colour the cells by the unit that holds them
(`scripts/layout_picture.py`, which prints the key). In the lane picture the
four register files stand on the west edge. The top picture
(`runs/pictures/closure-2-top-route-probe.png`) is the top of run closure-2 on
the final lane views, routed in its routability probe; in the pictures of
probes with overflow, yellow marks the routing cells over capacity.

| colour | lane picture | top picture |
|---|---|---|
| orange | `u_kalman` | `u_cand_path` (duplicate finder, candidate store logic, dispatcher) |
| blue | `u_union` | `u_return` |
| green | `u_output` | cells at the top level (clock trunk, root delays, scan and hold buffers) |
| purple | `u_input_buffer` | `u_stub_store` |
| red | cells at the lane's top level (scan and port buffers) | `u_axi` |
| light orange | `u_feed` | `u_input` |
| light blue | `u_slot_table` | `u_counters` |
| light green | `u_prep` | `u_mbist` |
| lavender | `u_config` | `u_clock` |
| slate blue | register files | SRAMs (stub banks in the arms, candidate stores in the spine) |
| charcoal | | the four lanes |
| yellow | | routing cells over capacity in global routing |

![Top of run closure-2, routability probe routed to zero violations](runs/pictures/closure-2-top-route-probe.png)

**RTL freeze.** The RTL of both levels is frozen from commit 08d8bbf on. One
change has been made since, for a listed accuracy miss: the chi-square residual
of `kf_kalman` is 18 bits wide (commit 67dd5ac, `runs/bench-chi-square.rst`).
The outlines are goals of the limits: 156.6 x 162.0 um (25,369 um2) for the
lane and 351.54 x 351.54 um (123,581 um2) for the top.

## Targets and results

Figures come from the runs named in the last column; `runs/runs.rst` lists every
run. Lane figures are the sign-off command's on the final lane of run closure-2
unless a row says otherwise; top figures are from run top-route-3's sign-off
run, the top's last, unless a row names closure-1 or closure-2. Slack is at every mode and
corner with 5% OCV. The specification's targets apply at sign-off, which
neither level has passed.

| target (the specification's) | measured | run |
|---|---|---|
| core clock 850 MHz (1.176 ns), setup at SS | lane met, +14.9 ps; top -316.2 ps on 500 of 17,650 endpoints | closure-2 lane sign-off run; top-route-3 |
| hold 8 ps uncertainty at SS and FF | lane met, +0.1 ps at FF; top -463.4 ps at SS, -244.3 ps at FF | closure-2 lane sign-off run; top-route-3 |
| eight-stub merged tracks per 382-cycle slot, at least 90 | 91.89 (the workload offers 92 per slot) | bench `test=workload` |
| cycles per six-stub track, at most 3.0 | 3.000 | bench `test=six_stub` |
| size: lane 85,000 cells (corrected from 26,000), top 36,000 | lane 86,607 synthesized, 82,057 without buffers and ties (size check passes); top 37,489 synthesized | closure-1, top-route-3 |
| outline: lane 25,370 um2, top 123,581 um2 | lane 156.6 x 162.0 um (25,369 um2); top 351.54 um square (123,580 um2) in run closure-2, routed only in its routability probe; 353.70 um (125,104 um2) as last signed off | closure-2, top-route-3 |
| `WINDOW_DEPTH` 12 to 24, nearest 122,000 in all | 12 (every depth leaves the design far above 122,000) | `doc/specification.rst`, Window depth |
| SLVT at most 32% of instances | lane 0%; top 20.1% (top-route-3) | `make physical-checks` |
| starting utilization 54% lane, 55% top | lane 54.4% planned; top 55.1% planned at 351.54 um (55.4% placed): its tree database routes globally with no overflow and detailed-routes to zero violations in the routability probe | closure-2 |
| pins by interface, bank rows interleaved by lane | `scripts/check_floorplan.py` passes on the placed lane and on the placed top (bank rows 2, 0, 2, 0 and 1, 3, 1, 3), and its self-test reports a planted `bank_` pin off the arm edge and a planted bank swap | closure-1 |
| at least 92% of flip-flops behind clock gates | 99.91% of 62,403 (fine gates alone 98.83%) | `make physical-checks` on the finals of lane-route-2 and top-route-3 |
| no SRAM enabled in idle outside MBIST | the macro models flag any access in the idle run, on the RTL and on the final netlists | bench `test=idle`, gatesim |
| idle power at most 15% of full load, quarter load at most 40% | idle 2.5%, quarter load 32.6% of 170.3 mW (standard cells, final netlists with parasitics) | `make power-ratio` on the finals of lane-route-2 and top-route-3 |
| static IR drop at most 3% per rail at 1.25 times workload power (top 1.9%, lane 0.5%) | lane 0.693% VDD / 0.725% VSS against its 0.5% share, fed at the top's M7 crossings; top 18.4% VDD / 5.6% VSS on the old grid (top-route-3), 1.57% / 1.61% estimated for the new bump mesh on a placed 351.54 um top (run top-grid-1) | closure-2 lane sign-off run, top-route-3, top-grid-1 |
| clock slew at most 60 ps, port skew within 5% of the period | lane: both met; top 161.4 ps and 232 ps (top-route-3); the top's tree stage of closure-2 has its port registers within 127.5 ps of their mean | closure-2 lane sign-off run, top-route-3 |
| MBIST passing on the final netlist | `mbist` and `mbist_fault` pass in gate-level simulation at both levels | gatesim of each level's sign-off run |
| scan chains of at most 1,500 | 12 chains per lane (longest 1,140), 56 at the top (longest 982); the shift simulation passed through every chain of the lane of closure-2 and of the top of top-route-3 | `scripts/check_floorplan.py`, `make scan-shift-lane scan-shift-top` |
| bench, coverage, mutants | 11 runs pass with the chi-square judged against the double fit; coverage and mutants pass at both levels | `signoff run --only lock,design,bench,mutants,coverage` at both levels, CI |
| DRC, LVS, routing | lane DRC, LVS and routing pass (no router violation), 55.4 mW at the workload; top of trial T: routing, LVS and DRC pass (top-route-3: 4 of 38 routing items, 84 shorts, 1,007 DRC markers) | closure-2 lane sign-off run, trial T of closure-2 |

Open items stand in `signoff/pending`, each with its figure and cause. The
project's own checks (`make own-checks`) last ran on the finals of lane-route-2
and top-route-3; of them only the lane's scan shift ran on the lane of
closure-2, since the top of closure-2 has no final netlist.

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
| `make lane-eco`, `make lane-eco-final`, `make top-eco`, `make top-eco-final` | the scripted ECO on the routed level (`flow/eco.tcl`, ORFS variant `eco`, six threads always), then its fill, final report and GDS: the level's final database |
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
A rehearsal of `.ci/run` on a clone of commit 68b56cd, with an empty HOME and
an empty build folder, passed in 13 minutes 21 seconds (exit 0).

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
  pass, each followed by an incremental global route, and took 53 minutes in
  run closure-1.
- The top's designed clock trunk balances the top's subtrees to the lanes with
  strings of BUFx4 at their roots (up to 12), because the lanes' registers sit
  about 1,050 ps down the clock; the root gates' enable registers stay on the
  balanced tree (`runs/top-clock-trunk.rst`).
- The duplicates tool lists two pairs of like-shaped lines in the top's clock
  scripts (`flow/pre_cts_top.tcl` with itself and with `flow/post_cts_top.tcl`:
  the buffer creation and the load centre); they are not folded yet.
- The lane's ECO judges the nets that it changes on estimated parasitics, so
  its port buffer (BUFx2) and one net that its slew repair buffered still
  break the slew limit on the extracted routes (6 pins at SS in run
  closure-2). A stronger port buffer and a larger slew margin are the next
  ECO's, with the next lane rebuild.
- The lane's hold at FF has 0.1 ps to spare at sign-off (run closure-2) where
  the flow's view had the ECO's 10 ps margin: the two views differ by about
  10 ps at FF.
- The repair after the top's global routing ran for more than an hour in run
  closure-2, one hold pass after another at under one second each.
- The top's clock subtrees below the return unit's entry gates span the east
  arm with unbuffered wires of a few hundred microns, and about 5,800 hold
  buffers go in at the top's tree stage (`runs/closure-2.rst`).
- The bench judges the chi-square against the double fit only on tracks of
  four or more stubs. On shorter tracks the fixed-point fit misses the bound
  (three three-stub tracks of the backpressure run by up to 0.52) and 98 short
  or saturated tracks are more than 2 LSB off in their parameters
  (`runs/bench-chi-square.rst`).

- The ECO retries the detailed router after a pin with no access point by
  routing every changed net again, and with about 1,800 hold buffers in the
  lane it ended with 153 and 719 violations (run closure-3).
- The lane's final database of closure-2 was replaced in the build folder by
  the ECO runs of closure-3; the closure-2 figures in the table stand for a
  database that `make` no longer rebuilds with the committed `flow/eco.tcl`.
- Hold repair at the top's ECO took about 13,000 buffers in a trial, so the
  top's ECO runs its hold repair but cannot close the tree's skew with it.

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
