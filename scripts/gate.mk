# Scan shift and power ratios on the final netlists, included by the top Makefile

GATE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
GATE_BUILD ?= $(GATE_ROOT)/build/gate
GATE_JOBS ?= 4
PYTHON ?= python3

GATE_LANE_RESULTS = $(GATE_ROOT)/build/kf_lane/results/asap7/kf_lane/$(FLOW_LANE_FINAL)
GATE_TOP_RESULTS = $(GATE_ROOT)/build/opaleye_kf/results/asap7/opaleye_kf/$(FLOW_TOP_FINAL)
LANE_NETLIST ?= $(GATE_LANE_RESULTS)/6_final.v
TOP_NETLIST ?= $(GATE_TOP_RESULTS)/6_final.v
LANE_SPEF ?= $(GATE_LANE_RESULTS)/6_final.spef
TOP_SPEF ?= $(GATE_TOP_RESULTS)/6_final.spef

GATE_SCAN = $(PYTHON) $(GATE_ROOT)/scripts/scan_shift.py --jobs $(GATE_JOBS)
GATE_POWER = $(PYTHON) $(GATE_ROOT)/scripts/power_ratio.py --jobs $(GATE_JOBS) \
  --top-netlist $(TOP_NETLIST) --lane-netlist $(LANE_NETLIST) \
  --top-spef $(TOP_SPEF) --lane-spef $(LANE_SPEF) --out $(GATE_BUILD)/power

.PHONY: scan-shift-lane scan-shift-top scan-shift-selftest power-activity power-ratio power-ratio-selftest

# scan chains
scan-shift-lane:
	$(GATE_SCAN) --level kf_lane --netlist $(LANE_NETLIST) --out $(GATE_BUILD)/scan_lane

scan-shift-top:
	$(GATE_SCAN) --level opaleye_kf --netlist $(TOP_NETLIST) --lane-netlist $(LANE_NETLIST) \
	  --out $(GATE_BUILD)/scan_top

# A stuck scan enable and two swapped scan inputs, each planted in a copy of
# the lane netlist, must both be reported.
scan-shift-selftest:
	$(GATE_SCAN) --level kf_lane --netlist $(LANE_NETLIST) --out $(GATE_BUILD)/scan_selftest --self-test

# idle and quarter-load power
# The gate-level bench is built and run once, and both the check and its
# self-test read the activity that it leaves.
power-activity:
	$(GATE_POWER) --simulate-only

power-ratio: power-activity
	$(GATE_POWER) --reuse

# The workload's and the idle run's activity swapped must fail the limits.
power-ratio-selftest: power-activity
	$(GATE_POWER) --self-test
