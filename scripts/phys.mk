# Whole-design physical checks and flat timing on the final databases of both levels

PYTHON ?= python3
PHYS_TOP_RESULTS ?= build/opaleye_kf/results/asap7/opaleye_kf/$(FLOW_TOP_FINAL)
PHYS_LANE_RESULTS ?= build/kf_lane/results/asap7/kf_lane/$(FLOW_LANE_FINAL)
PHYS_OUT ?= build/phys
PHYS_JOBS ?= 2

PHYS_CHECKS = openroad -no_splash -python -exit scripts/physical_checks.py \
  --top-odb $(PHYS_TOP_RESULTS)/6_final.odb --lane-odb $(PHYS_LANE_RESULTS)/6_final.odb \
  --top-synth build/opaleye_kf/results/asap7/opaleye_kf/base/1_synth.odb \
  --lane-synth build/kf_lane/results/asap7/kf_lane/base/1_synth.odb

PHYS_FLAT_TIMING = $(PYTHON) scripts/flat_timing.py --jobs $(PHYS_JOBS) \
  --top-netlist $(PHYS_TOP_RESULTS)/6_final.v --lane-netlist $(PHYS_LANE_RESULTS)/6_final.v \
  --top-spef $(PHYS_TOP_RESULTS)/6_final.spef --lane-spef $(PHYS_LANE_RESULTS)/6_final.spef

.PHONY: physical-checks physical-checks-selftest flat-timing flat-timing-selftest

# clock gating, Vt mix, utilization and plain channels
physical-checks:
	$(PHYS_CHECKS)

physical-checks-selftest:
	$(PHYS_CHECKS) --self-test

# every mode at SS and FF, the lanes as netlists with their own parasitics
flat-timing:
	$(PHYS_FLAT_TIMING) --out $(PHYS_OUT)/flat_timing

flat-timing-selftest:
	$(PHYS_FLAT_TIMING) --out $(PHYS_OUT)/flat_timing_selftest --self-test

# Stand-in for sign-off's DRC rule M4.W.3 at the top, which sign-off judges
# without the register files nested in the lanes' GDS (signoff/pending): every
# marker of the rule in sign-off's last top run must lie on a supply pin of a
# nested register file. Run after 'signoff run signoff/opaleye_kf.toml'.
PHYS_DRC_NESTED = $$PYTHON_EXE scripts/drc_nested_macros.py --gds $(PHYS_TOP_RESULTS)/6_final.gds \
  --violations build/signoff/opaleye_kf/drc/violations.txt \
  --lef-dir $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/lef \
  --macros fakeregfile_64x64 fakeregfile_32x46 --rule M4.W.3 --layer M4
.PHONY: drc-nested drc-nested-selftest
drc-nested:
	$(PHYS_DRC_NESTED)

# The same with one marker added off every pin, which must fail
drc-nested-selftest:
	! $(PHYS_DRC_NESTED) --self-test
