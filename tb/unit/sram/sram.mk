# Unit testbench of the SRAM controller, with the chip model on both halves of the bus

BUILD ?= build
SRAM_UNIT_BUILD ?= $(BUILD)/unit/sram
SRAM_UNIT_SOURCES := rtl/common/synchronizer.sv rtl/common/reset_synchronizer.sv rtl/common/gray_encoder.sv \
  rtl/common/gray_decoder.sv rtl/common/async_fifo.sv rtl/sram/secded_pkg.sv rtl/sram/sram_page_table.sv \
  rtl/sram/sram_readout_fifo.sv rtl/sram/sram_controller_fabric.sv rtl/sram/sram_controller.sv \
  rtl/top/sram_io.sv sim/ecp5/ODDRX1F.sv sim/ecp5/OFS1P3IX.sv sim/ecp5/OFS1P3JX.sv sim/ecp5/IFS1P3IX.sv \
  sim/ecp5/BB.sv sim/ecp5/DELAYG.sv sim/ecp5/DP16KD.sv tb/models/sram_model.sv tb/unit/sram/tb_sram_controller.sv

.PHONY: unit-sram unit-sram-plant

$(SRAM_UNIT_BUILD)/obj/Vtb: $(SRAM_UNIT_SOURCES) tb/unit/sram/sram.mk
	rm -rf $(SRAM_UNIT_BUILD)/obj
	mkdir -p $(SRAM_UNIT_BUILD)
	verilator --binary --timing --timescale 1ns/1ps --x-assign unique --x-initial unique -j 4 \
	  -Wno-fatal --top-module tb_sram_controller -Mdir $(SRAM_UNIT_BUILD)/obj -o Vtb $(SRAM_UNIT_SOURCES) \
	  > $(SRAM_UNIT_BUILD)/build.log 2>&1 || { cat $(SRAM_UNIT_BUILD)/build.log; exit 1; }

# Every flop and memory starts from a random value, so state that a reset misses shows
unit-sram: $(SRAM_UNIT_BUILD)/obj/Vtb
	@echo "== unit sram"
	@cd $(SRAM_UNIT_BUILD) && ./obj/Vtb +verilator+rand+reset+2 +verilator+seed+1 > run.log 2>&1; echo $$? > run.status
	@grep -E "^(FAIL|efficiency)|passed, [0-9]+ failed" $(SRAM_UNIT_BUILD)/run.log
	@test "$$(cat $(SRAM_UNIT_BUILD)/run.status)" = 0 && ! grep -q '%Error' $(SRAM_UNIT_BUILD)/run.log \
	  && grep -Eq '^[a-z_]+: [0-9]+ passed, 0 failed$$' $(SRAM_UNIT_BUILD)/run.log

# Planted bad inputs must each fail: a wrong encoder example, a wrong readable range in the reference,
# a controller forced to skip the idle cycle between a read and a write, and one byte lane's tristate
# copy held off the bus
unit-sram-plant: $(SRAM_UNIT_BUILD)/obj/Vtb
	@for plant in example rule turnaround lane; do \
	  (cd $(SRAM_UNIT_BUILD) && ./obj/Vtb +plant=$$plant > plant-$$plant.log 2>&1); \
	  grep -m2 '^FAIL' $(SRAM_UNIT_BUILD)/plant-$$plant.log; \
	  if grep -Eq '^[a-z_]+: [0-9]+ passed, [1-9][0-9]* failed$$' $(SRAM_UNIT_BUILD)/plant-$$plant.log; then \
	    echo "unit sram: planted $$plant caught"; \
	  else echo "unit sram: planted $$plant not caught"; exit 1; fi; \
	done
