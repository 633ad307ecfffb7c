# Four-state power-on run of the top level in Icarus

BUILD ?= build

FOUR_STATE_BUILD ?= $(BUILD)/icarus/four-state
FOUR_STATE_FILES ?= $(shell grep -v '^\#' flow/files.f)
FOUR_STATE_US ?= 400
FOUR_STATE_STABLE_TIME ?= 5000
FOUR_STATE_TIMEOUT ?= 3600
FOUR_STATE_FLAGS ?=

.PHONY: four-state

four-state:
	@mkdir -p $(FOUR_STATE_BUILD)
	iverilog -g2012 -Ptb_reset_x.STABLE_TIME=$(FOUR_STATE_STABLE_TIME) -s tb_reset_x -o $(FOUR_STATE_BUILD)/tb_reset_x.vvp \
	  sim/ecp5/*.sv $(FOUR_STATE_FILES) tb/icarus/tb_reset_x.sv > $(FOUR_STATE_BUILD)/build.log 2>&1 \
	  || { grep -E ': error:|: sorry:|syntax error|error\(s\)' $(FOUR_STATE_BUILD)/build.log | grep -v 'constant selects' \
	       | sort -u | head -n 20; exit 1; }
	@echo "four-state: $(FOUR_STATE_US) us, time-out $(FOUR_STATE_TIMEOUT) s"
	@start=$$(date +%s); \
	timeout $(FOUR_STATE_TIMEOUT) vvp -n $(FOUR_STATE_BUILD)/tb_reset_x.vvp +run_us=$(FOUR_STATE_US) $(FOUR_STATE_FLAGS) \
	  > $(FOUR_STATE_BUILD)/run.log 2>&1; status=$$?; \
	grep '^four-state' $(FOUR_STATE_BUILD)/run.log; \
	echo "four-state: vvp exit $$status after $$(( $$(date +%s) - start )) s"; \
	if [ $$status = 124 ]; then echo "four-state: time-out"; exit 1; fi; \
	test $$status = 0 && grep -Eq '^four-state: [0-9]+ passed, 0 failed$$' $(FOUR_STATE_BUILD)/run.log
