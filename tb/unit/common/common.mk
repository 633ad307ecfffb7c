# Unit testbench of dual_clock_fifo: make unit-fifo runs it clean and on every broken copy of
# fifo_plant.sv, each of which must fail its own check

BUILD ?= build

FIFO_UNIT_BUILD ?= $(BUILD)/unit/fifo
FIFO_UNIT_SEED ?= 1
FIFO_UNIT_SOURCES := tb/unit/common/tb_dual_clock_fifo.sv tb/unit/common/fifo_plant.sv \
  $(wildcard rtl/common/*.sv) sim/ecp5/DP16KD.sv

# Broken copy and the check that it must fail
FIFO_PLANTS := drop:order repeat:order flip:order no_patch:order stop:drain ready_in_clear:ready \
  ready_gap:full full_early:capacity first_cycle:first_write discard_slow:discard used_low:used \
  used_stale:used space_stale:space space_high:contract commit_all:commit late:latency hold:hold \
  valid_in_clear:read_clear stale_word:first_read

.PHONY: unit-fifo unit-fifo-run $(addprefix unit-fifo-plant-,$(foreach pair,$(FIFO_PLANTS),$(firstword $(subst :, ,$(pair)))))

unit-fifo: unit-fifo-run $(addprefix unit-fifo-plant-,$(foreach pair,$(FIFO_PLANTS),$(firstword $(subst :, ,$(pair)))))

$(FIFO_UNIT_BUILD)/obj/Vtb: $(FIFO_UNIT_SOURCES) tb/unit/common/common.mk
	rm -rf $(FIFO_UNIT_BUILD)/obj
	mkdir -p $(FIFO_UNIT_BUILD)
	verilator --binary --timing --timescale 1ns/1ps --x-assign unique --x-initial unique -j 2 \
	  -Wno-fatal --top-module tb_dual_clock_fifo -Mdir $(FIFO_UNIT_BUILD)/obj -o Vtb +libext+.sv -y rtl/common \
	  -y sim/ecp5 tb/unit/common/fifo_plant.sv tb/unit/common/tb_dual_clock_fifo.sv \
	  > $(FIFO_UNIT_BUILD)/build.log 2>&1 || { cat $(FIFO_UNIT_BUILD)/build.log; exit 1; }

# Flops and memories start from random values, as in the other unit testbenches.
# Arguments: run folder, extra plusargs.
define fifo_unit_sim
mkdir -p $(1) && cd $(1) && $(abspath $(FIFO_UNIT_BUILD)/obj/Vtb) +verilator+rand+reset+2 \
  +verilator+seed+$(FIFO_UNIT_SEED) +verilator+error+limit+100000 $(2) > run.log 2>&1; echo $$? > run.status
endef

unit-fifo-run: $(FIFO_UNIT_BUILD)/obj/Vtb
	@echo "== unit fifo"
	@$(call fifo_unit_sim,$(FIFO_UNIT_BUILD)/clean,)
	@grep -E "^(FAIL|[a-z]+: ([0-9]+ words timed|check))|passed, [0-9]+ failed" $(FIFO_UNIT_BUILD)/clean/run.log
	@test "$$(cat $(FIFO_UNIT_BUILD)/clean/run.status)" = 0 && ! grep -q '%Error' $(FIFO_UNIT_BUILD)/clean/run.log \
	  && grep -Eq '^dual_clock_fifo: [0-9]+ passed, 0 failed$$' $(FIFO_UNIT_BUILD)/clean/run.log

define fifo_plant_rule
unit-fifo-plant-$(1): $(FIFO_UNIT_BUILD)/obj/Vtb
	@$$(call fifo_unit_sim,$(FIFO_UNIT_BUILD)/plant-$(1),+plant=$(1))
	@if grep -q '^FAIL [0-9]* $(2) ' $(FIFO_UNIT_BUILD)/plant-$(1)/run.log; then \
	  echo "unit fifo: plant $(1) fails check $(2), as it must:" $$$$(grep -E '^[a-z]+: check $(2) failed' $(FIFO_UNIT_BUILD)/plant-$(1)/run.log); \
	else \
	  echo "unit fifo: plant $(1) was not caught by check $(2)"; grep -m3 '^FAIL' $(FIFO_UNIT_BUILD)/plant-$(1)/run.log; exit 1; \
	fi
endef

$(foreach pair,$(FIFO_PLANTS),$(eval $(call fifo_plant_rule,$(firstword $(subst :, ,$(pair))),$(lastword $(subst :, ,$(pair))))))
