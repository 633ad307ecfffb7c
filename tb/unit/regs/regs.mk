# Unit testbenches of the register blocks: core_registers, and osc_registers with clock_reset

BUILD ?= build
PYTHON ?= python3
REGS_BUILD := $(BUILD)/regs/unit
REGS_JOBS ?= 4
REGS_SEED ?= 1
REGS_SOURCES := $(wildcard rtl/regs/*.sv rtl/rx/*.sv rtl/common/*.sv rtl/slice/slice_counters.sv) rtl/pkg/pcs_pkg.sv

.PHONY: unit-regs unit-regs-core unit-regs-osc unit-regs-plant

unit-regs:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k -j 4 unit-regs-core unit-regs-osc unit-regs-plant \
	  unit-regs-reset-flops

# Arguments: testbench top, extra sources
define regs_build
rm -rf $(REGS_BUILD)/$(1)
mkdir -p $(REGS_BUILD)/$(1)
verilator --binary --timing --timescale 1ns/1ps --x-assign unique --x-initial unique -j $(REGS_JOBS) \
  -Wno-fatal --top-module $(1) -Mdir $(REGS_BUILD)/$(1) -o Vtb +libext+.sv \
  -y rtl/regs -y rtl/rx -y rtl/common -y rtl/slice $(2) rtl/pkg/pcs_pkg.sv tb/unit/regs/$(1).sv \
  > $(REGS_BUILD)/$(1).build.log 2>&1 || { cat $(REGS_BUILD)/$(1).build.log; exit 1; }
endef

# Every flop and memory starts from a random value. Arguments: testbench top, plusargs.
define regs_run
$(REGS_BUILD)/$(1)/Vtb +verilator+rand+reset+2 +verilator+seed+$(REGS_SEED) $(2)
endef

# A run passes with exit status 0, no error from the RTL and a summary with no failures
regs_verdict = grep -m5 '^FAIL' $(1); tail -n 6 $(1); grep -qx 'exit 0' $(1) && ! grep -q '%Error' $(1) \
  && grep -Eq '^$(2): [0-9]+ passed, 0 failed$$' $(1)

$(REGS_BUILD)/tb_core_registers/Vtb: tb/unit/regs/tb_core_registers.sv tb/unit/regs/regs.mk $(REGS_SOURCES)
	$(call regs_build,tb_core_registers,)

$(REGS_BUILD)/tb_osc_registers/Vtb: tb/unit/regs/tb_osc_registers.sv tb/unit/regs/regs.mk $(REGS_SOURCES) $(wildcard sim/ecp5/*.sv)
	$(call regs_build,tb_osc_registers,-y sim/ecp5)

unit-regs-core: $(REGS_BUILD)/tb_core_registers/Vtb
	@echo "== unit regs core"
	@$(call regs_run,tb_core_registers,) > $(REGS_BUILD)/core.log 2>&1; echo "exit $$?" >> $(REGS_BUILD)/core.log
	@$(call regs_verdict,$(REGS_BUILD)/core.log,tb_core_registers)

unit-regs-osc: $(REGS_BUILD)/tb_osc_registers/Vtb
	@echo "== unit regs osc"
	@$(call regs_run,tb_osc_registers,) > $(REGS_BUILD)/osc.log 2>&1; echo "exit $$?" >> $(REGS_BUILD)/osc.log
	@$(call regs_verdict,$(REGS_BUILD)/osc.log,tb_osc_registers)

# Planted faults: a byte the counters never saw, and a bit flipped by the SPI slave model. Each run
# must report at least one failure.
unit-regs-plant: $(REGS_BUILD)/tb_core_registers/Vtb $(REGS_BUILD)/tb_osc_registers/Vtb
	@$(call regs_run,tb_core_registers,+plant=1) > $(REGS_BUILD)/core-plant.log 2>&1 || true
	@$(call regs_run,tb_osc_registers,+plant=1) > $(REGS_BUILD)/osc-plant.log 2>&1 || true
	@for log in core-plant osc-plant; do \
	  grep -m2 '^FAIL' $(REGS_BUILD)/$$log.log; \
	  if grep -Eq '^tb_[a-z_]+: [0-9]+ passed, [1-9][0-9]* failed$$' $(REGS_BUILD)/$$log.log; then \
	    echo "unit regs: the planted fault in $$log was caught, as it must be"; \
	  else \
	    echo "unit regs: the planted fault in $$log was not caught"; exit 1; \
	  fi; \
	done

# The osc reset and the power-on reset must stay two flops after synthesis. The planted copy makes
# the osc reset equal to the power-on reset again, and the check must then report the merge.
REGS_CELLS = $(shell yosys-config --datdir)/ecp5
REGS_CLOCK_RESET = rtl/common/synchronizer.sv rtl/common/reset_synchronizer.sv rtl/rx/rx_clock_monitor.sv

define regs_synth_clock_reset
yosys -q -l $(2).log -p "read_slang -v $(REGS_CELLS)/cells_bb.v --top clock_reset $(REGS_CLOCK_RESET) $(1); \
  synth_ecp5 -nowidelut -top clock_reset -json $(2).json"
endef

.PHONY: unit-regs-reset-flops

$(REGS_BUILD)/reset-flops/clock_reset.json: $(REGS_CLOCK_RESET) rtl/rx/clock_reset.sv tb/unit/regs/regs.mk
	@mkdir -p $(REGS_BUILD)/reset-flops
	@$(call regs_synth_clock_reset,rtl/rx/clock_reset.sv,$(REGS_BUILD)/reset-flops/clock_reset)

unit-regs-reset-flops: $(REGS_BUILD)/reset-flops/clock_reset.json
	$(PYTHON) tb/unit/regs/check_reset_flops.py $(REGS_BUILD)/reset-flops/clock_reset.json
	@sed "s/osc_reset <= power_on_count != '1 || request_active\[CODE_OSC\];/osc_reset <= power_on_count != '1;/" \
	  rtl/rx/clock_reset.sv > $(REGS_BUILD)/reset-flops/planted.sv
	@! cmp -s rtl/rx/clock_reset.sv $(REGS_BUILD)/reset-flops/planted.sv || { echo "unit regs: the reset flop plant no longer applies"; exit 1; }
	@$(call regs_synth_clock_reset,$(REGS_BUILD)/reset-flops/planted.sv,$(REGS_BUILD)/reset-flops/planted)
	@if $(PYTHON) tb/unit/regs/check_reset_flops.py $(REGS_BUILD)/reset-flops/planted.json; then \
	  echo "unit regs: the planted merge was not caught"; exit 1; \
	else \
	  echo "unit regs: the planted merge was caught, as it must be"; \
	fi
