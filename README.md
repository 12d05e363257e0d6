# Opaleye-KF

Opaleye-KF is the duplicate-merging Kalman refit engine of a Level-1 track-trigger
processor. It takes the stubs and candidate tracks of one detector sector, merges
candidates that share stubs, refits each merged track with a beamline-constrained
linearized Kalman filter in two decoupled views, and returns the fitted tracks in
event order. It is built in ASAP7 at 850 MHz with OpenROAD-flow-scripts as a top
level (`opaleye_kf`) and four copies of one hardened refit lane (`kf_lane`), with
26 SRAM macros.

![Routed refit lane](doc/pictures/kf_lane_routed.png)

The picture shows the routed lane (run lane-route-1, the flow's own picture of
its routing: the four register files are the blocks on the west edge). The same
lane coloured by unit is in `doc/pictures/kf_lane_global_routed.png`. The routed
top is in `doc/pictures/opaleye_kf_routed.png` (run top-route-2, the flow's own
picture): the four lanes, the spine and the two arms, with the router's markers
where violations are left, mostly beside the lower candidate store and where
the arms meet the spine.

**This design is not signed off.** Both levels have been through one whole
`signoff run`, whose misses stand in `signoff/pending`. The lane was routed to
GDS with no router violation (run lane-route-1). The top was routed as a first,
dirty pass (run top-route-2): sized at 51% rather than the specification's 55%,
at which it does not route (`runs/top-floorplan-trials.rst`), with its global
overflow kept and detailed routing stopped after five passes with 5,537
violations, so that its sign-off run shows every miss.

**RTL freeze.** The RTL of both levels is frozen from commit 08d8bbf on: an RTL
change now needs a reason from a report, a review or a failing test. The
outlines that the starting utilizations give are 351.54 x 351.54 um
(123,580 um2) for the top and 156.6 x 162.0 um (25,369 um2) for the lane. The
top is built at 51.3%, 353.70 x 353.70 um (125,104 um2), since it did not route
at 55%.

## Targets and results

Figures come from the runs named in the last column; `runs/runs.rst` lists every
run. Slack of both levels is the sign-off command's, on the routed lane of
lane-route-1 and the routed top of top-route-2, at every mode and corner with 5%
OCV, the top timed with the lane's Liberty views; `make flat-timing` times both
final netlists together. The specification's targets apply at sign-off, which
neither level has passed.

| target (the specification's) | measured | run |
|---|---|---|
| core clock 850 MHz (1.176 ns), setup at SS | lane -36.9 ps on 7 endpoints at sign-off; top -369.8 ps on 737 of 17,650 endpoints at sign-off, the same flat across both levels | lane-route-1 and top-route-2 sign-off runs, `make flat-timing` |
| hold 8 ps uncertainty at SS and FF | lane +0.4 ps at sign-off, every mode and corner; top -385.9 ps at SS, -186.9 ps at FF at sign-off (input-port registers late on the tree); flat -440.8 ps | lane-route-1 and top-route-2 sign-off runs, `make flat-timing` |
| eight-stub merged tracks per 382-cycle slot, at least 90 | 91.89 (the workload offers 92 per slot) | bench `test=workload`, `make function-top` |
| cycles per six-stub track, at most 3.0 | 3.000 | bench `test=six_stub` |
| size about 26,000 instances per lane, 18,000 top | lane 84,876 synthesized, 100,027 after global routing; top 37,663 synthesized, 51,119 after the clock tree; 435,467 counted in all | lane-route-1, top-route-2, `make physical-checks` |
| `WINDOW_DEPTH` 12 to 24, nearest 122,000 in all | 12 (every depth leaves the design far above 122,000) | `doc/specification.rst`, Window depth |
| SLVT at most 32% of instances | 2.0% of all instances (lane 0%, top 19.1%), on the routed lane and the routed top | `make physical-checks` |
| starting utilization 54% lane, 55% top | lane 53.8% at the start, 60.1% routed; top built at 51.3% (55% did not route), 56.2% routed | `make physical-checks`, `runs/top-floorplan-trials.rst` |
| plain channels at most 12 um, pins by edge, macro orientation | widest plain band 2.6 um in the lane, 2.2 um at the top; `scripts/check_floorplan.py` passes on the placed lane | `make physical-checks` |
| at least 92% of flip-flops behind clock gates | 99.91% of 62,443 (fine gates alone 98.81%), on the routed lane and the routed top | `make physical-checks` |
| no SRAM enabled in idle outside MBIST | holds on the RTL and on the lane's final netlist: the macro models flag any access in the idle run | bench `test=idle`, lane-route-1 sign-off run |
| idle power at most 15% of full load, quarter load at most 40% | idle 0.7%, quarter 31.6% of 145.4 mW, on the lane after its tree and the placed top, without parasitics | `make power-ratio` |
| static IR drop at most 3% per rail at 1.25 times workload power | lane 1.43% against its 0.5% share, at the west register files; top not measured (its sign-off run could not read the parasitics, see `signoff/pending`) | lane-route-1 and top-route-2 sign-off runs |
| MBIST passing on the final netlist | every bench run, `mbist` and `mbist_fault` among them, passes on the final netlists of the lane and of the top (gatesim, 22 of 22 at the top) | lane-route-1 and top-route-2 sign-off runs |
| scan chains of at most 1,500 | 56 chains, lanes 1,137 to 1,138, top 981 to 982; a pattern shifts through every chain of the final netlists of both levels (62,443 flops, longest 1,138) | `make scan-shift-lane scan-shift-top` |
| no control output unknown after reset | holds in the four-state simulation (workload, idle and core-reset runs) | `make four-state` |
| bench, coverage, mutants | 11 runs pass; coverage lines 99.1% and branches 98.4% at the top, 98.1% and 96.4% in the lane; mutants 29 of 30, control 17 of 20 | `make function` |
| DRC, LVS, routing, power | lane: DRC, LVS and routing pass, 58.7 mW at the workload; top: routing 4 of 38 items, LVS 72 shorts, power not read (parasitics), DRC see `signoff/pending` | lane-route-1 and top-route-2 sign-off runs |

Open items stand in `signoff/pending`, each with its figure: the lane's size
(80,329 cells without buffers against at most 78,000); the lane's sign-off misses
(setup, slew, three scan outputs without a port buffer, port skew, IR drop, and
the rtl check, whose cause is mended in synthesis but not yet in a rebuilt
lane); the top's utilization (51.3% against 55%); the top's sign-off misses
from its dirty first route (routing, LVS shorts, setup, hold, slew, port skew,
clock slew, parasitics, and power and IR that could not run); the flat timing
and power ratio; and the r-z chi-square accuracy of the fixed-point fit on 61
of 2,268 bench tracks. The lane's ECO stage (`flow/eco.tcl`) is written but
has not routed. The figures of this README come from the sign-off runs of
lane-route-1 and top-route-2 (flow as in commit ed42571, with the lane built by
the flow of commit 598ff89).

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
| `make lane-eco`, `make lane-eco-final` | the scripted ECO on the routed lane (`flow/eco.tcl`) as the flow variant `eco`, then its fill, final report and GDS; not yet run to the end |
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
Run one after the other from an empty build folder they took 52 minutes before
coverage was added. Side by side, the lane's synthesis and placement with the
checks after them took 23 minutes, while the bench, mutants and coverage of both
levels ran next to them in at most 16 (a run of the parts from an empty build
folder of a copy of this tree); the whole `make ci` has not been timed in one
piece.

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
