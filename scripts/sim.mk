# Four-state reset simulation in Icarus

PYTHON ?= python3

.PHONY: four-state four-state-selftest

four-state:
	$(PYTHON) scripts/four_state.py --out build/sim/four_state

four-state-selftest:
	$(PYTHON) scripts/four_state.py --self-test --out build/sim/four_state_selftest
