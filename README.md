# Opaleye-KF

Opaleye-KF is the duplicate-merging Kalman refit engine of a Level-1 track-trigger
processor. It takes the stubs and candidate tracks of one detector sector, merges
candidates that share stubs, refits each merged track with a beamline-constrained
linearized Kalman filter in two decoupled views, and returns the fitted tracks in
event order. It is built in ASAP7 at 850 MHz with OpenROAD-flow-scripts as a top
level (`opaleye_kf`) and four copies of one hardened refit lane (`kf_lane`), with
26 SRAM macros.

![Placed refit lane](doc/pictures/kf_lane_placed.png)

The picture shows the placed lane (run lane-place-3, colours by unit: the Kalman
ring in orange, the union in blue; the four register files are the blocks on the
outer edge). The placed top is in `doc/pictures/opaleye_kf_placed.png`.

**This design is not signed off.** The work so far has reached placement of both
levels; routing, GDS and the full sign-off run have not been done yet.

## Targets and results

Figures come from the runs named in the last column; `runs/runs.rst` lists every
run. Slack is at the slow corner with 5% OCV and 25 ps uncertainty, after
placement and before the clock tree; the specification's targets apply at
sign-off, after routing, which has not been reached.

| target (the specification's) | measured | run |
|---|---|---|
| core clock 850 MHz (1.176 ns), setup at SS | lane -34 ps, top -48 ps (placed, `func` and `mbist`; within the 5% allowed at placement) | lane-place-3, top-place-4 |
| hold 8 ps uncertainty at SS and FF | not measured (no clock tree yet) | |
| eight-stub merged tracks per 382-cycle slot, at least 90 | 91.89 (the workload offers 92 per slot) | bench `test=workload`, `make function-top` |
| cycles per six-stub track, at most 3.0 | 3.000 | bench `test=six_stub` |
| size about 26,000 instances per lane, 18,000 top | lane 84,876 synthesized, 83,243 placed; top 37,663 synthesized, 37,510 placed; about 370,000 in all | lane-place-3, top-place-4 |
| `WINDOW_DEPTH` 12 to 24, nearest 122,000 in all | 12 (every depth leaves the design far above 122,000) | `doc/specification.rst`, Window depth |
| SLVT at most 32% of instances | lane 0.0%, top 21.6% | lane-place-3, top-place-4 |
| starting utilization 54% lane, 55% top | lane 53.8% at the start, 53.6% placed; top 55.1% at the start, 55.9% placed | lane-place-3, top-place-4 |
| plain channels at most 12 um, pins by edge, macro orientation | `scripts/check_floorplan.py` passes on both placed levels | lane-place-3, top-place-4 |
| at least 92% of flip-flops behind clock gates | lane 98.99%, top 99.4% on yosys netlists of the RTL; not yet measured on a final netlist | RTL synthesis |
| no SRAM enabled in idle outside MBIST | holds: the macro models flag any access in the idle run | bench `test=idle` |
| idle power at most 15% of full load, quarter load at most 40% | not measured (needs the final netlist) | |
| static IR drop at most 3% per rail at 1.25 times workload power | not measured (no routed grid) | |
| MBIST passing on the final netlist | passes on the RTL, and catches an injected fault in each of the 26 macros; not run on a netlist | bench `test=mbist`, `test=mbist_fault` |
| bench, coverage, mutants | 11 runs pass; lines 98.8%, branches 98.0%; mutants 29 of 30, control 17 of 20 | `make function-top` |
| DRC, LVS, routing, antennas | not run | |

Open items stand in `signoff/pending`: the lane's size (80,329 cells without
buffers against at most 78,000) and the r-z chi-square accuracy of the fixed-point
fit on 61 of 2,268 bench tracks.

## Using this repository

The project needs these installed tools: the `signoff` command (the project's
sign-off; only its SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts in
`$FLOW_HOME` with the ASAP7 platform, OpenROAD, Yosys with `read_slang`,
Verilator, Icarus Verilog and Python 3.

| command | what it does |
|---|---|
| `make ci` | the test command: the checks that CI runs (below) |
| `make function` | `signoff run --only lock,design,bench,mutants` at both levels |
| `make lane-place`, `make top-place` | the flow of each level through placement, restartable by stage |
| `make lane-views` | the lane's LEF and its slow and fast timing views for the top |
| `make cases` | regenerates `tests/cases/` from the reference model |

`make ci` runs, in order: a check that `tests/cases/` is what the model gives;
`signoff run --only lock,design,bench,mutants` at both levels; the lane flow
through global placement with `flow/check_flow.py`, which fails on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro or an
unconnected supply; `scripts/check_floorplan.py` on the placed lane and its
self-test; `signoff run --early` on the lane's placed database and on the top's
synthesized netlist. From an empty build folder it took 52 minutes on this 15-core
machine, over the 20 minutes aimed at: about 17 in the mutants and 26 in the
lane's synthesis and placement.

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
