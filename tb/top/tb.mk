# Top-level testbench: make tb runs the CI set, make tb-full the full-length release set
PYTHON ?= python3
TB_FLAGS ?=

.PHONY: tb tb-full client-traffic

tb:
	$(PYTHON) tools/run_tb.py --set ci --build $(abspath $(BUILD))/tb $(TB_FLAGS)

tb-full:
	$(PYTHON) tools/run_tb.py --set full --timeout 14400 --build $(abspath $(BUILD))/tb $(TB_FLAGS)

# The lab PC client decodes the port traffic that a CI case recorded, so this runs after tb
client-traffic: tb
	TRAFFIC_CASES=$(abspath $(BUILD))/tb/cases $(PYTHON) -m pytest -q tests/tools/check_client_traffic.py
