# Unit testbenches for rs_decoder, slice_align and block_decoder with oam_reassembly, and for the
# delay steps of rx_delay_control

PYTHON ?= python3
BUILD ?= build

UNIT_BUILD := $(BUILD)/unit
UNIT_NAMES := rs align blocks
UNIT_JOBS ?= 5
UNIT_MODEL := $(wildcard model/pcsmodel/*.py) spec/linkformat.toml tb/unit/make_vectors.py
UNIT_SUBMAKE = $(MAKE) --no-print-directory -k -f $(firstword $(MAKEFILE_LIST))

.PHONY: unit unit-full unit-selfcheck unit-clean

unit:
	$(UNIT_SUBMAKE) -j 6 $(addprefix unit-run-,$(UNIT_NAMES)) $(addprefix unit-spoil-,$(UNIT_NAMES)) unit-run-delay-control

unit-full:
	$(UNIT_SUBMAKE) -j 3 $(addprefix unit-full-,$(UNIT_NAMES))

unit-selfcheck:
	$(UNIT_SUBMAKE) -j 3 $(addprefix unit-spoil-,$(UNIT_NAMES))

unit-clean:
	rm -rf $(UNIT_BUILD)

# Runs a simulator in its vector folder and keeps the log and the exit status. Every flop and memory
# starts from a random value, so state that a reset misses shows as it would in hardware.
# Arguments: simulator, vector folder, vector file.
UNIT_INIT_SEED ?= 1

define unit_sim
cd $(2) && $(abspath $(1)) +vectors=$(3) +verilator+rand+reset+2 +verilator+seed+$(UNIT_INIT_SEED) \
  +verilator+error+limit+100000 > run.log 2>&1; echo $$? > run.status
endef

# A run passes only with exit status 0, no error message from the RTL and a summary line with no failures.
# Argument: vector folder.
define unit_verdict
tail -n 25 $(1)/run.log; \
test "$$(cat $(1)/run.status)" = 0 && ! grep -q '%Error' $(1)/run.log \
  && grep -Eq '^[a-z_]+: [0-9]+ passed, 0 failed$$' $(1)/run.log
endef

unit_failures = sed -n 's/^[a-z_]*: [0-9]* passed, \([0-9]*\) failed$$/\1/p' $(1)/run.log

# Arguments: short name, testbench top, RTL folder, vector file, spoiled tag and field.
define unit_rules
.PHONY: unit-run-$(1) unit-full-$(1) unit-spoil-$(1)

$(UNIT_BUILD)/$(1)/obj/Vtb: tb/unit/$(2).sv tb/unit/unit.mk rtl/pkg/pcs_pkg.sv $(wildcard $(3)/*.sv rtl/common/*.sv)
	rm -rf $(UNIT_BUILD)/$(1)/obj
	mkdir -p $(UNIT_BUILD)/$(1)
	verilator --binary --timing --timescale 1ns/1ps --x-assign unique --x-initial unique -j $(UNIT_JOBS) \
	  -Wno-fatal --top-module $(2) -Mdir $(UNIT_BUILD)/$(1)/obj \
	  -o Vtb +libext+.sv -y $(3) -y rtl/common rtl/pkg/pcs_pkg.sv tb/unit/$(2).sv \
	  > $(UNIT_BUILD)/$(1)/build.log 2>&1 || { cat $(UNIT_BUILD)/$(1)/build.log; exit 1; }

$(UNIT_BUILD)/$(1)/ci/stamp: $(UNIT_MODEL)
	$(PYTHON) tb/unit/make_vectors.py $(1) $(UNIT_BUILD)/$(1)/ci
	touch $$@

$(UNIT_BUILD)/$(1)/full/stamp: $(UNIT_MODEL)
	$(PYTHON) tb/unit/make_vectors.py --full $(1) $(UNIT_BUILD)/$(1)/full
	touch $$@

$(UNIT_BUILD)/$(1)/ci/run.log: $(UNIT_BUILD)/$(1)/obj/Vtb $(UNIT_BUILD)/$(1)/ci/stamp
	@echo "== unit $(1)"
	@$$(call unit_sim,$(UNIT_BUILD)/$(1)/obj/Vtb,$(UNIT_BUILD)/$(1)/ci,$(4))

unit-run-$(1): $(UNIT_BUILD)/$(1)/ci/run.log
	@$$(call unit_verdict,$(UNIT_BUILD)/$(1)/ci)

unit-full-$(1): $(UNIT_BUILD)/$(1)/obj/Vtb $(UNIT_BUILD)/$(1)/full/stamp
	@echo "== unit $(1), release length"
	@$$(call unit_sim,$(UNIT_BUILD)/$(1)/obj/Vtb,$(UNIT_BUILD)/$(1)/full,$(4))
	@$$(call unit_verdict,$(UNIT_BUILD)/$(1)/full)

# A copy of the vectors with one expected value changed must add at least one failure to the clean run.
unit-spoil-$(1): $(UNIT_BUILD)/$(1)/ci/run.log
	@rm -rf $(UNIT_BUILD)/$(1)/spoil && cp -r $(UNIT_BUILD)/$(1)/ci $(UNIT_BUILD)/$(1)/spoil
	@$(PYTHON) tb/unit/make_vectors.py --spoil $(5) $(UNIT_BUILD)/$(1)/spoil/$(4)
	@$$(call unit_sim,$(UNIT_BUILD)/$(1)/obj/Vtb,$(UNIT_BUILD)/$(1)/spoil,$(4))
	@clean=$$$$($$(call unit_failures,$(UNIT_BUILD)/$(1)/ci)); spoiled=$$$$($$(call unit_failures,$(UNIT_BUILD)/$(1)/spoil)); \
	grep -m3 '^FAIL' $(UNIT_BUILD)/$(1)/spoil/run.log; \
	if [ -n "$$$$clean" ] && [ -n "$$$$spoiled" ] && [ "$$$$spoiled" -gt "$$$$clean" ]; then \
	  echo "unit $(1): the spoiled vector adds a failure ($$$$clean before, $$$$spoiled after), as it must"; \
	else \
	  echo "unit $(1): the spoiled vector was not caught ($$$${clean:-no summary} before, $$$${spoiled:-no summary} after)"; \
	  exit 1; \
	fi
endef

$(eval $(call unit_rules,rs,tb_rs_decoder,rtl/rs,rs.vec,C 5))
$(eval $(call unit_rules,align,tb_slice_align,rtl/slice,align.vec,C 3))
$(eval $(call unit_rules,blocks,tb_block_decoder,rtl/slice,blocks.vec,F 3))

# rx_delay_control driving the DELAYF model, with stimulus of its own. The unit has no reset on its
# synchronizer and relies on the state that configuration leaves, so every flop starts at zero as it
# does in the device, not from a random value.
DELAY_CONTROL_BUILD := $(UNIT_BUILD)/delay_control
DELAY_CONTROL_SOURCES := rtl/common/synchronizer.sv rtl/rx/rx_delay_control.sv sim/ecp5/DELAYF.sv tb/unit/tb_rx_delay_control.sv

.PHONY: unit-run-delay-control

$(DELAY_CONTROL_BUILD)/obj/Vtb: $(DELAY_CONTROL_SOURCES) tb/unit/unit_checks.svh tb/unit/unit.mk
	rm -rf $(DELAY_CONTROL_BUILD)/obj
	mkdir -p $(DELAY_CONTROL_BUILD)
	verilator --binary --timing --timescale 1ns/1ps -j $(UNIT_JOBS) -Wno-fatal +incdir+tb/unit --top-module tb_rx_delay_control \
	  -Mdir $(DELAY_CONTROL_BUILD)/obj -o Vtb $(DELAY_CONTROL_SOURCES) \
	  > $(DELAY_CONTROL_BUILD)/build.log 2>&1 || { cat $(DELAY_CONTROL_BUILD)/build.log; exit 1; }

$(DELAY_CONTROL_BUILD)/run.log: $(DELAY_CONTROL_BUILD)/obj/Vtb
	@echo "== unit delay_control"
	@cd $(DELAY_CONTROL_BUILD) && ./obj/Vtb +verilator+rand+reset+0 +verilator+seed+$(UNIT_INIT_SEED) \
	  +verilator+error+limit+100000 > run.log 2>&1; echo $$? > run.status

unit-run-delay-control: $(DELAY_CONTROL_BUILD)/run.log
	@$(call unit_verdict,$(DELAY_CONTROL_BUILD))

# The ECP5 input delay models, in Verilator and Icarus, with a delay longer than the bit
DELAY_UNIT_BUILD := $(BUILD)/unit/delay
DELAY_UNIT_SOURCES := sim/ecp5/DELAYG.sv sim/ecp5/DELAYF.sv tb/unit/tb_delay_models.sv

.PHONY: unit-delay

unit-delay:
	rm -rf $(DELAY_UNIT_BUILD)
	mkdir -p $(DELAY_UNIT_BUILD)
	verilator --binary --timing -Wno-fatal --top-module tb_delay_models -Mdir $(DELAY_UNIT_BUILD)/obj -o Vtb \
	  $(DELAY_UNIT_SOURCES) > $(DELAY_UNIT_BUILD)/build.log 2>&1 || { cat $(DELAY_UNIT_BUILD)/build.log; exit 1; }
	$(DELAY_UNIT_BUILD)/obj/Vtb | grep -E "passed, 0 failed$$"
	iverilog -g2012 -s tb_delay_models -o $(DELAY_UNIT_BUILD)/tb.vvp $(DELAY_UNIT_SOURCES)
	vvp -n $(DELAY_UNIT_BUILD)/tb.vvp | grep -E "passed, 0 failed$$"
