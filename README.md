# Opaleye-KF

Opaleye-KF is the duplicate-merging Kalman refit engine of a Level-1 track-trigger
processor. It takes the stubs and candidate tracks of one detector sector, merges
candidates that share stubs, refits each merged track with a beamline-constrained
linearized Kalman filter in two decoupled views, and returns the fitted tracks in
event order. It is built in ASAP7 at 850 MHz with OpenROAD-flow-scripts as a top
level (`opaleye_kf`) and four copies of one hardened refit lane (`kf_lane`), with
26 SRAM macros.

![Final refit lane](doc/pictures/kf_lane_final.png)

The pictures show the final databases of the lane (run lane-route-2, above) and
of the top (run top-route-3, `doc/pictures/opaleye_kf_final.png`), with the
cells coloured by the unit that holds them (`scripts/layout_picture.py`). In
the lane the four register files stand on the west edge; at the top the four
lanes are the dark squares, the candidate stores the two memories in the spine
and the stub store's eight banks the row along the arm.

**This design is not signed off.** Both levels have been through a whole
`signoff run` on the flow of this session's commits, whose misses stand in
`signoff/pending`.
The lane routes to GDS with no router violation and passes equiv, LVS, DRC,
routing and gate-level simulation, and its rtl and electrical checks failed
only on pending rows that no longer fail (now removed); it misses setup by 8.9 ps
and hold by 4.3 ps, clock slew by 26 ps on 4 pins, port skew by 5 ps, the
static drop by 0.16 points and its cell count (run lane-route-2). The top is a dirty
pass (run top-route-3): sized at 51.3% rather than the specification's 55%, at
which it does not route (`runs/top-floorplan-trials.rst`), with 6,699 global
edges over and detailed routing stopped after five passes with 9,913
violations, nearly all beside the lower candidate store, so that its sign-off
run shows every miss; its clock tree leaves setup at -316 ps and hold at
-463 ps, and its bump grid drops 18.4% on VDD.

![Final top](doc/pictures/opaleye_kf_final.png)

**RTL freeze.** The RTL of both levels is frozen from commit 08d8bbf on: an RTL
change now needs a reason from a report, a review or a failing test. The
outlines that the starting utilizations give are 351.54 x 351.54 um
(123,580 um2) for the top and 156.6 x 162.0 um (25,369 um2) for the lane. The
top is built at 51.3%, 353.70 x 353.70 um (125,104 um2), since it did not route
at 55%.

## Targets and results

Figures come from the runs named in the last column; `runs/runs.rst` lists every
run. Slack of both levels is the sign-off command's, on the final lane of
lane-route-2 and the final top of top-route-3, at every mode and corner with 5%
OCV, the top timed with the lane's Liberty views; `make flat-timing` times both
final netlists together. The specification's targets apply at sign-off, which
neither level has passed.

| target (the specification's) | measured | run |
|---|---|---|
| core clock 850 MHz (1.176 ns), setup at SS | lane -8.9 ps on 14 of 27,528 endpoints; top -316.2 ps on 500 of 17,650 endpoints (-43.1 ps at TT) | lane-route-2 and top-route-3 sign-off runs |
| hold 8 ps uncertainty at SS and FF | lane -4.3 ps at FF on 4 endpoints, met at SS; top -463.4 ps at SS, -244.3 ps at FF, on scan hops and the reset synchronizer's scan input | lane-route-2 and top-route-3 sign-off runs |
| eight-stub merged tracks per 382-cycle slot, at least 90 | 91.89 (the workload offers 92 per slot) | bench `test=workload`, both sign-off runs |
| cycles per six-stub track, at most 3.0 | 3.000 | bench `test=six_stub` |
| size about 26,000 instances per lane, 18,000 top | lane 84,851 synthesized, 80,040 without buffers and ties, 91,340 after global routing; top 47,330 after the tree | lane-route-2, top-route-3 |
| `WINDOW_DEPTH` 12 to 24, nearest 122,000 in all | 12 (every depth leaves the design far above 122,000) | `doc/specification.rst`, Window depth |
| SLVT at most 32% of instances | 2.2% of all 396,930 instances (lane 0%, top 20.1%) | `make physical-checks` on both final databases |
| starting utilization 54% lane, 55% top | lane 53.8% at the start, 57.7% final; top built at 51.3% (55% did not route), 56.5% final | `make physical-checks`, `runs/top-floorplan-trials.rst` |
| plain channels at most 12 um, pins by edge, macro orientation | widest plain band 2.6 um in the lane, 2.7 um at the top; `scripts/check_floorplan.py` passes on the placed lane | `make physical-checks`, `make lane-ci` |
| at least 92% of flip-flops behind clock gates | 99.91% of 62,403 (fine gates alone 98.83%) | `make physical-checks` |
| no SRAM enabled in idle outside MBIST | holds on the RTL and on both final netlists: the macro models flag any access in the idle run | bench `test=idle`, gatesim in both sign-off runs |
| idle power at most 15% of full load, quarter load at most 40% | idle 2.5%, quarter load 32.6% of 170.3 mW (standard cells of the top and the four lanes, from the bench's activity on both final netlists with their parasitics) | `make power-ratio` on the finals of lane-route-2 and top-route-3 |
| static IR drop at most 3% per rail at 1.25 times workload power | lane 0.66% (VDD) and 0.63% (VSS) against its 0.5% share, at a register file's clock buffer; top 18.4% (VDD) and 5.6% (VSS) against 1.9%, read with the bumps placed on this die's straps (the whole run's feed points lay on no wire) | lane-route-2 and top-route-3 sign-off runs |
| MBIST passing on the final netlist | every bench run, `mbist` and `mbist_fault` among them, passes on the final netlists of the lane and of the top (gatesim, 22 of 22 at each level) | lane-route-2 and top-route-3 sign-off runs |
| scan chains of at most 1,500 | 56 chains, lanes 1,136 to 1,137, top 982; a pattern shifts through every chain of the final netlists of both levels | `make scan-shift-lane scan-shift-top` |
| no control output unknown after reset | holds in the four-state simulation (workload, idle and core-reset runs) | `make four-state` |
| bench, coverage, mutants | 11 runs pass; coverage and mutants pass at both levels in both sign-off runs | both sign-off runs |
| DRC, LVS, routing, power | lane: DRC, LVS and routing pass, 58.5 mW at the workload; top: routing 4 of 38 items, LVS 84 shorts, DRC 1,007 markers in 14 rules (260 of 1,296 windows), all from the unfinished routing beside the lower candidate store; 56.3 mW for the top's own cells and memories | lane-route-2 and top-route-3 sign-off runs |

Open items stand in `signoff/pending`, each with its figure: the lane's size,
setup, hold, clock slew, port skew and static drop; the top's utilization
(51.3% against 55%); the top's misses from its dirty route (routing, LVS shorts,
setup, hold, slew, clock slew, port skew, the lane abstract it was built with,
DRC and IR); the flat timing (func SS setup -261.9 ps, hold -463.4 ps at SS and
-244.3 ps at FF); and the r-z chi-square accuracy of the
fixed-point fit on 61 of 2,268 bench tracks. The lane's ECO stage
(`flow/eco.tcl`) repairs the routed lane to +12.4 ps setup and +3.0 ps hold but
has not yet routed its edits to the end. The figures of this README come from
the sign-off runs of lane-route-2 and top-route-3, made with the flow of
commits 635d057 to d93d272 (the lane's ECO and the top's bump file changed
after them; see `runs/`).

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
| `make lane-eco`, `make lane-eco-final` | the scripted ECO on the routed lane (`flow/eco.tcl`) as the flow variant `eco`, then its fill, final report and GDS; not yet routed to the end |
| `make lane-views-cts` | the lane's views from its tree database in `build/kf_lane/views_cts`, so that the top can be placed and routed while the lane routes (`LANE_VIEWS=$PWD/build/kf_lane/views_cts`); the top's final stage and sign-off take the routed lane's views |
| `make lane-views`, `make top-views` | LEF, GDS and a Liberty view per corner, each corner in a session of its own |
| `make handoff` | the hand-off views of both levels in `build/handoff/` (GDS, LEF, Liberty, netlist, SPEF, SDC) |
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
A rehearsal of `.ci/run` on a clone of commit ad81b6c, with an empty HOME and
an empty build folder, passed in 15 minutes 46 seconds (exit 0), on a machine
that was running other jobs beside it.

## Known weaknesses of the flow

- `make -n` is not a dry run here: the recipes call make, so the stage checks
  run, and a stale stage's stamp is deleted.
- `flow/eco.mk` pins the ECO to six threads with a target-specific value,
  which `FLOW_CORES` on the command line overrides; the ECO's routing can then
  follow the thread count.
- `flow/post_cts.tcl` is an input of both levels' tree stages, so a change made
  for the top makes the lane's tree stage and all after it stale. In run
  lane-route-2 those stamps were recorded again by hand, since the changes do
  not run on the lane (lines of 0.0 minutes in `build/kf_lane/stages.log`).
- The tap search of the gate and port-register moves in `flow/post_cts.tcl`
  is written twice (the duplicates tool lists it).
- The top was placed and routed on the lane's tree-stage views
  (`make lane-views-cts`), whose abstract differs from the routed lane's, which
  sign-off's macros check reports.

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
