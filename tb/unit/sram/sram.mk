# Unit testbenches of the SRAM controller, with the chip model on both halves of the bus. The
# turnaround bench runs in Verilator and in Icarus, since the chip model must behave alike in both.

BUILD ?= build
SRAM_UNIT_BUILD ?= $(BUILD)/unit/sram
SRAM_UNIT_SOURCES := rtl/common/synchronizer.sv rtl/common/reset_synchronizer.sv rtl/common/gray_encoder.sv \
  rtl/common/gray_decoder.sv rtl/common/async_fifo.sv rtl/sram/secded_pkg.sv rtl/sram/sram_page_table.sv \
  rtl/common/dual_clock_fifo.sv rtl/common/fifo_reset_handshake.sv rtl/sram/sram_controller_fabric.sv rtl/sram/sram_controller.sv \
  rtl/top/sram_io.sv sim/ecp5/ODDRX1F.sv sim/ecp5/OFS1P3IX.sv sim/ecp5/OFS1P3JX.sv sim/ecp5/IFS1P3IX.sv \
  sim/ecp5/BB.sv sim/ecp5/DELAYG.sv sim/ecp5/DP16KD.sv tb/models/sram_model.sv tb/unit/sram/bus_owner_monitor.sv \
  tb/unit/sram/tb_sram_controller.sv

SRAM_TABLE_BUILD := $(SRAM_UNIT_BUILD)/page_table
SRAM_TABLE_SOURCES := rtl/sram/sram_page_table.sv sim/ecp5/DP16KD.sv tb/unit/sram/tb_sram_page_table.sv

SRAM_TURNAROUND_BUILD := $(SRAM_UNIT_BUILD)/turnaround
SRAM_TURNAROUND_SOURCES := $(filter-out tb/unit/sram/tb_sram_controller.sv,$(SRAM_UNIT_SOURCES)) \
  tb/unit/sram/tb_sram_turnaround.sv

.PHONY: unit-sram unit-sram-plant

# One Verilator bench. Arguments: folder, top module, sources.
define sram_verilate
rm -rf $(1)/obj
mkdir -p $(1)
verilator --binary --timing --timescale 1ns/1ps --x-assign unique --x-initial unique +incdir+tb/unit -j 4 \
  -Wno-fatal --top-module $(2) -Mdir $(1)/obj -o Vtb $(3) > $(1)/build.log 2>&1 || { cat $(1)/build.log; exit 1; }
endef

$(SRAM_UNIT_BUILD)/obj/Vtb: $(SRAM_UNIT_SOURCES) tb/unit/sram/sram.mk
	$(call sram_verilate,$(SRAM_UNIT_BUILD),tb_sram_controller,$(SRAM_UNIT_SOURCES))

$(SRAM_TABLE_BUILD)/obj/Vtb: $(SRAM_TABLE_SOURCES) tb/unit/unit_checks.svh tb/unit/sram/sram.mk
	$(call sram_verilate,$(SRAM_TABLE_BUILD),tb_sram_page_table,$(SRAM_TABLE_SOURCES))

$(SRAM_TURNAROUND_BUILD)/obj/Vtb: $(SRAM_TURNAROUND_SOURCES) tb/unit/sram/sram.mk
	$(call sram_verilate,$(SRAM_TURNAROUND_BUILD),tb_sram_turnaround,$(SRAM_TURNAROUND_SOURCES))

$(SRAM_TURNAROUND_BUILD)/tb.vvp: $(SRAM_TURNAROUND_SOURCES) tb/unit/sram/sram.mk
	mkdir -p $(SRAM_TURNAROUND_BUILD)
	iverilog -g2012 -s tb_sram_turnaround -o $@ $(SRAM_TURNAROUND_SOURCES) > $(SRAM_TURNAROUND_BUILD)/icarus-build.log 2>&1 \
	  || { grep -v 'constant selects' $(SRAM_TURNAROUND_BUILD)/icarus-build.log; exit 1; }

# A run passes only with exit status 0, no error message and a summary line with no failures.
# Arguments: folder, log name.
define sram_verdict
test "$$(cat $(1)/$(2).status)" = 0 && ! grep -q '%Error' $(1)/$(2).log \
  && grep -Eq '^[a-z_]+: [0-9]+ passed, 0 failed$$' $(1)/$(2).log
endef

# Every flop and memory starts from a random value, so state that a reset misses shows
unit-sram: $(SRAM_UNIT_BUILD)/obj/Vtb $(SRAM_TURNAROUND_BUILD)/obj/Vtb $(SRAM_TURNAROUND_BUILD)/tb.vvp $(SRAM_TABLE_BUILD)/obj/Vtb
	@echo "== unit sram"
	@cd $(SRAM_UNIT_BUILD) && ./obj/Vtb +verilator+rand+reset+2 +verilator+seed+1 > run.log 2>&1; echo $$? > run.status
	@cd $(SRAM_TABLE_BUILD) && ./obj/Vtb +verilator+rand+reset+2 +verilator+seed+1 > run.log 2>&1; echo $$? > run.status
	@cd $(SRAM_TURNAROUND_BUILD) && ./obj/Vtb +verilator+rand+reset+2 +verilator+seed+1 > verilator.log 2>&1; \
	  echo $$? > verilator.status
	@cd $(SRAM_TURNAROUND_BUILD) && vvp -n tb.vvp > icarus.log 2>&1; echo $$? > icarus.status
	@grep -E "^(FAIL|efficiency)|passed, [0-9]+ failed" $(SRAM_UNIT_BUILD)/run.log
	@grep -E "^(FAIL|page table)|passed, [0-9]+ failed" $(SRAM_TABLE_BUILD)/run.log
	@for simulator in verilator icarus; do \
	  grep -E "^FAIL|passed, [0-9]+ failed" $(SRAM_TURNAROUND_BUILD)/$$simulator.log | sed "s/^/$$simulator: /"; \
	done
	@$(call sram_verdict,$(SRAM_UNIT_BUILD),run) && $(call sram_verdict,$(SRAM_TURNAROUND_BUILD),verilator) \
	  && $(call sram_verdict,$(SRAM_TURNAROUND_BUILD),icarus) && $(call sram_verdict,$(SRAM_TABLE_BUILD),run)

# Planted bad inputs must each fail: a wrong encoder example, a wrong readable range in the reference,
# a controller forced down to one idle cycle between a read and a write, and one byte lane's tristate
# copy held off the bus. In the turnaround bench, in both simulators, a chip clock that takes its value
# at the end of the board delay, and the same one idle cycle. In the page table bench, entries
# expected a cycle early.
unit-sram-plant: $(SRAM_UNIT_BUILD)/obj/Vtb $(SRAM_TURNAROUND_BUILD)/obj/Vtb $(SRAM_TURNAROUND_BUILD)/tb.vvp $(SRAM_TABLE_BUILD)/obj/Vtb
	@(cd $(SRAM_TABLE_BUILD) && ./obj/Vtb +plant=latency > plant-latency.log 2>&1); grep -m2 '^FAIL' $(SRAM_TABLE_BUILD)/plant-latency.log; \
	if grep -Eq '^sram_page_table: [0-9]+ passed, [1-9][0-9]* failed$$' $(SRAM_TABLE_BUILD)/plant-latency.log; then \
	  echo "unit sram: planted page table latency caught"; \
	else echo "unit sram: planted page table latency not caught"; exit 1; fi
	@for plant in late_clock one_idle; do \
	  (cd $(SRAM_TURNAROUND_BUILD) && ./obj/Vtb +plant=$$plant > plant-$$plant-verilator.log 2>&1; \
	   vvp -n tb.vvp +plant=$$plant > plant-$$plant-icarus.log 2>&1); \
	  for simulator in verilator icarus; do \
	    log=$(SRAM_TURNAROUND_BUILD)/plant-$$plant-$$simulator.log; \
	    grep -m2 '^FAIL' $$log; \
	    if grep -Eq '^[a-z_]+: [0-9]+ passed, [1-9][0-9]* failed$$' $$log; then \
	      echo "unit sram: planted $$plant caught in $$simulator"; \
	    else echo "unit sram: planted $$plant not caught in $$simulator"; exit 1; fi; \
	  done; \
	done
	@for plant in example rule turnaround lane; do \
	  (cd $(SRAM_UNIT_BUILD) && ./obj/Vtb +plant=$$plant > plant-$$plant.log 2>&1); \
	  grep -m2 '^FAIL' $(SRAM_UNIT_BUILD)/plant-$$plant.log; \
	  if grep -Eq '^[a-z_]+: [0-9]+ passed, [1-9][0-9]* failed$$' $(SRAM_UNIT_BUILD)/plant-$$plant.log; then \
	    echo "unit sram: planted $$plant caught"; \
	  else echo "unit sram: planted $$plant not caught"; exit 1; fi; \
	done
