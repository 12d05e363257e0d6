# Opaleye-KF build and check targets

SIGNOFF ?= signoff
PYTHON ?= python3
SIGNOFF_CORES ?= 8

include flow/flow.mk flow/eco.mk flow/eco_top.mk
include scripts/sim.mk scripts/gate.mk scripts/phys.mk
include scripts/handoff.mk

LANE_RESULTS = build/kf_lane/results/asap7/kf_lane/base
TOP_RESULTS = build/opaleye_kf/results/asap7/opaleye_kf/base

.PHONY: ci ci-parts cases cases-check function function-top function-lane early-lane early-top floorplan-check-selftest

# stimulus and expected output of the bench
cases:
	$(PYTHON) -m model.cases --out tests/cases

# lock, design.json, the bench, its mutants and coverage at both levels
function-top:
	$(SIGNOFF) run signoff/opaleye_kf.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out build/ci/function_top

function-lane:
	$(SIGNOFF) run signoff/kf_lane.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out build/ci/function_lane

function: function-top function-lane

# constraints and taps before routing
early-lane: lane-gpl
	$(SIGNOFF) run signoff/kf_lane.toml --early $(LANE_RESULTS)/3_3_place_gp.odb -j $(SIGNOFF_CORES) --out build/ci/early_lane

early-top: top-netlist
	$(SIGNOFF) run signoff/opaleye_kf.toml --early $(TOP_RESULTS)/1_2_yosys.v -j $(SIGNOFF_CORES) --out build/ci/early_top

# the floorplan check must report every fault planted in a copy of the database
floorplan-check-selftest: lane-gpl
	$(FLOW_CHECK_FLOORPLAN) --level kf_lane --build build/kf_lane --odb $(LANE_RESULTS)/3_3_place_gp.odb --self-test

# the committed cases must be what the model gives now
cases-check:
	$(PYTHON) model/cases.py --check

# The parts run side by side, four cores each; the lane's synthesis and
# placement are the longest of them.
ci:
	$(MAKE) -j 4 SIGNOFF_CORES=4 FLOW_CORES=4 ci-parts

ci-parts: cases-check function lane-ci floorplan-check-selftest early-lane early-top

# hand-off views of both levels in build/handoff, with their manifest
# (scripts/handoff.mk)
.PHONY: handoff signoff signoff-lane signoff-top own-checks
handoff: handoff-manifest

# Sign-off: both levels rebuilt to GDS, the sign-off command on the lane and
# then on the top, and the project's own checks. 'make -k signoff' runs every
# part even where one fails.
signoff-lane: lane-views
	$(SIGNOFF) run signoff/kf_lane.toml -j $(SIGNOFF_CORES)

signoff-top: top-views signoff-lane
	$(SIGNOFF) run signoff/opaleye_kf.toml -j $(SIGNOFF_CORES)

own-checks: four-state four-state-selftest scan-shift-lane scan-shift-top scan-shift-selftest \
  power-ratio power-ratio-selftest physical-checks physical-checks-selftest \
  flat-timing flat-timing-selftest

# The stand-in for the DRC rule that sign-off's top run judges without the
# lanes' nested register files reads that run's markers (signoff/pending).
.PHONY: signoff-drc-nested
signoff-drc-nested: signoff-top
	$(MAKE) drc-nested drc-nested-selftest

signoff: handoff signoff-lane signoff-top own-checks signoff-drc-nested
