# Event log unit testbench: the clean run, and a run with one planted wrong expectation that must fail

BUILD ?= build
LOG_UNIT_BUILD ?= $(BUILD)/unit/log
LOG_UNIT_JOBS ?= 4
LOG_UNIT_SOURCES := rtl/log/event_log.sv rtl/log/log_direction.sv rtl/log/log_ring.sv rtl/log/log_gray_decoder.sv \
  rtl/common/synchronizer.sv rtl/common/reset_synchronizer.sv

.PHONY: unit-log unit-log-run unit-log-planted

unit-log: unit-log-run unit-log-planted

$(LOG_UNIT_BUILD)/obj/Vtb: tb/unit/log/tb_event_log.sv tb/unit/log/log.mk $(LOG_UNIT_SOURCES)
	rm -rf $(LOG_UNIT_BUILD)/obj
	mkdir -p $(LOG_UNIT_BUILD)
	verilator --binary --timing --timescale 1ns/1ps --x-assign unique --x-initial unique -j $(LOG_UNIT_JOBS) \
	  -Wno-fatal --top-module tb_event_log -Mdir $(LOG_UNIT_BUILD)/obj -o Vtb \
	  $(LOG_UNIT_SOURCES) tb/unit/log/tb_event_log.sv \
	  > $(LOG_UNIT_BUILD)/build.log 2>&1 || { cat $(LOG_UNIT_BUILD)/build.log; exit 1; }

# Flops and memories start from random values, as in the other unit testbenches.
# Arguments: run folder, extra plusargs.
define log_unit_sim
mkdir -p $(1) && cd $(1) && $(abspath $(LOG_UNIT_BUILD)/obj/Vtb) +verilator+rand+reset+2 +verilator+seed+1 \
  +verilator+error+limit+100000 $(2) > run.log 2>&1; echo $$? > run.status
endef

unit-log-run: $(LOG_UNIT_BUILD)/obj/Vtb
	@echo "== unit log"
	@$(call log_unit_sim,$(LOG_UNIT_BUILD)/clean,)
	@tail -n 12 $(LOG_UNIT_BUILD)/clean/run.log
	@test "$$(cat $(LOG_UNIT_BUILD)/clean/run.status)" = 0 && ! grep -q '%Error' $(LOG_UNIT_BUILD)/clean/run.log \
	  && grep -Eq '^event_log: [0-9]+ passed, 0 failed$$' $(LOG_UNIT_BUILD)/clean/run.log

# One expected codeword entry has its corrected count changed, so the run must report failures.
unit-log-planted: $(LOG_UNIT_BUILD)/obj/Vtb
	@$(call log_unit_sim,$(LOG_UNIT_BUILD)/planted,+plant=1)
	@grep -m3 '^FAIL' $(LOG_UNIT_BUILD)/planted/run.log || true
	@if grep -Eq '^event_log: [0-9]+ passed, [1-9][0-9]* failed$$' $(LOG_UNIT_BUILD)/planted/run.log; then \
	  echo "unit log: the planted expectation is caught, as it must be"; \
	else \
	  echo "unit log: the planted expectation was not caught"; exit 1; \
	fi
