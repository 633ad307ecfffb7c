# Release checks outside CI: make coverage, make netlist-smoke
PYTHON ?= python3
COVERAGE_FLAGS ?=
NETLIST_FLAGS ?=

.PHONY: coverage netlist-smoke

coverage:
	$(PYTHON) tools/coverage.py --set ci --build $(abspath $(BUILD))/cov $(COVERAGE_FLAGS)

netlist-smoke:
	$(PYTHON) tools/netlist_smoke.py $(NETLIST_FLAGS) basic
