# Top-level testbench: make tb runs the CI set, make tb-full and make tb-long the release sets
PYTHON ?= python3
TB_FLAGS ?=

.PHONY: tb tb-build tb-full tb-long client-traffic

tb: tb-build
	$(PYTHON) tools/run_tb.py --set ci --build $(abspath $(BUILD))/tb $(TB_FLAGS)

tb-build:
	$(PYTHON) tools/run_tb.py --build-only --build $(abspath $(BUILD))/tb $(TB_FLAGS)

tb-full:
	$(PYTHON) tools/run_tb.py --set full --timeout 14400 --build $(abspath $(BUILD))/tb $(TB_FLAGS)

# The wrap shortcut tests the capture checker on a short capture, then the 26.7 ms case wraps the
# ring for real. Both run in a build folder apart from tb and tb-full, so tb-full can run beside them.
tb-long:
	$(PYTHON) tools/run_tb.py --build $(abspath $(BUILD))/tb-long --plusarg +wrap_shortcut_words=20480 \
	  capture_two_links_full
	TRAFFIC_CASE=capture_two_links_full TRAFFIC_CASES=$(abspath $(BUILD))/tb-long/cases \
	  $(PYTHON) -m pytest -q tests/tools/check_client_traffic.py
	$(PYTHON) tools/run_tb.py --set long --timeout 21600 --build $(abspath $(BUILD))/tb-long $(TB_FLAGS)
	TRAFFIC_CASE=capture_wrap_long TRAFFIC_CASES=$(abspath $(BUILD))/tb-long/cases \
	  $(PYTHON) -m pytest -q tests/tools/check_client_traffic.py

# The lab PC client decodes the port traffic that a CI case recorded, so this runs after tb
client-traffic: tb
	TRAFFIC_CASES=$(abspath $(BUILD))/tb/cases $(PYTHON) -m pytest -q tests/tools/check_client_traffic.py
