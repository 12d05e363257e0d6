# Opaleye-KF build and check targets

SIGNOFF ?= signoff
PYTHON ?= python3
SIGNOFF_CORES ?= 8

include flow/flow.mk

LANE_RESULTS = build/kf_lane/results/asap7/kf_lane/base
TOP_RESULTS = build/opaleye_kf/results/asap7/opaleye_kf/base

.PHONY: ci cases cases-check function function-top function-lane early-lane early-top floorplan-check-selftest

# stimulus and expected output of the bench
cases:
	$(PYTHON) -m model.cases --out tests/cases

# lock, design.json, the bench and its mutants at both levels
function-top:
	$(SIGNOFF) run signoff/opaleye_kf.toml --only lock,design,bench,mutants -j $(SIGNOFF_CORES) --out build/ci/function_top

function-lane:
	$(SIGNOFF) run signoff/kf_lane.toml --only lock,design,bench,mutants -j $(SIGNOFF_CORES) --out build/ci/function_lane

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

ci: cases-check function lane-ci floorplan-check-selftest early-lane early-top
