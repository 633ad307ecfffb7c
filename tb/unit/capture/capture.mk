# Unit testbench of capture_unit

BUILD ?= build

CAPTURE_BUILD ?= $(BUILD)/unit/capture
CAPTURE_SOURCES := tb/unit/capture/tb_capture_unit.sv $(wildcard rtl/capture/*.sv rtl/common/*.sv) sim/ecp5/DP16KD.sv
CAPTURE_SEED ?= 1

.PHONY: unit-capture unit-capture-run unit-capture-spoil unit-capture-frame

unit-capture: unit-capture-run unit-capture-spoil unit-capture-frame

$(CAPTURE_BUILD)/obj/Vtb: $(CAPTURE_SOURCES) tb/unit/capture/capture.mk
	rm -rf $(CAPTURE_BUILD)/obj
	mkdir -p $(CAPTURE_BUILD)
	verilator --binary --timing --timescale 1ns/1ps --x-assign unique --x-initial unique -j 4 \
	  --top-module tb_capture_unit -Mdir $(CAPTURE_BUILD)/obj -o Vtb +libext+.sv \
	  -y rtl/capture -y rtl/common -y sim/ecp5 tb/unit/capture/tb_capture_unit.sv \
	  > $(CAPTURE_BUILD)/build.log 2>&1 || { cat $(CAPTURE_BUILD)/build.log; exit 1; }

# Every flop and memory starts from a random value, so state that a reset misses shows.
# Arguments: run folder, extra plusargs.
define capture_sim
mkdir -p $(1) && cd $(1) && $(abspath $(CAPTURE_BUILD)/obj/Vtb) +verilator+rand+reset+2 \
  +verilator+seed+$(CAPTURE_SEED) $(2) > run.log 2>&1; echo $$? > run.status
endef

capture_failures = sed -n 's/^capture: [0-9]* passed, \([0-9]*\) failed$$/\1/p' $(1)/run.log

unit-capture-run: $(CAPTURE_BUILD)/obj/Vtb
	@echo "== unit capture"
	@$(call capture_sim,$(CAPTURE_BUILD)/ci,)
	@tail -n 5 $(CAPTURE_BUILD)/ci/run.log
	@test "$$(cat $(CAPTURE_BUILD)/ci/run.status)" = 0 && ! grep -q '%Error' $(CAPTURE_BUILD)/ci/run.log \
	  && grep -Eq '^capture: [0-9]+ passed, 0 failed$$' $(CAPTURE_BUILD)/ci/run.log

# One frame on direction 0 is sent with a length one byte longer than its bytes, and the
# run must report more failures than the clean one.
unit-capture-spoil: unit-capture-run
	@$(call capture_sim,$(CAPTURE_BUILD)/spoil,+plant=length)
	@grep -m3 '^FAIL' $(CAPTURE_BUILD)/spoil/run.log || true
	@clean=$$($(call capture_failures,$(CAPTURE_BUILD)/ci)); spoiled=$$($(call capture_failures,$(CAPTURE_BUILD)/spoil)); \
	if [ -n "$$clean" ] && [ -n "$$spoiled" ] && [ "$$spoiled" -gt "$$clean" ]; then \
	  echo "unit capture: the planted length adds a failure ($$clean before, $$spoiled after), as it must"; \
	else \
	  echo "unit capture: the planted length was not caught ($${clean:-no summary} before, $${spoiled:-no summary} after)"; \
	  exit 1; \
	fi

# The frame FIFO alone, at the boundary where a freed slot decides whether a frame fits
CAPTURE_FRAME_BUILD := $(CAPTURE_BUILD)/frame_fifo

$(CAPTURE_FRAME_BUILD)/obj/Vtb: rtl/capture/capture_frame_fifo.sv tb/unit/capture/tb_capture_frame_fifo.sv \
  tb/unit/unit_checks.svh tb/unit/capture/capture.mk
	rm -rf $(CAPTURE_FRAME_BUILD)/obj
	mkdir -p $(CAPTURE_FRAME_BUILD)
	verilator --binary --timing --timescale 1ns/1ps --x-assign unique --x-initial unique -j 4 +incdir+tb/unit \
	  --top-module tb_capture_frame_fifo -Mdir $(CAPTURE_FRAME_BUILD)/obj -o Vtb \
	  rtl/capture/capture_frame_fifo.sv tb/unit/capture/tb_capture_frame_fifo.sv \
	  > $(CAPTURE_FRAME_BUILD)/build.log 2>&1 || { cat $(CAPTURE_FRAME_BUILD)/build.log; exit 1; }

unit-capture-frame: $(CAPTURE_FRAME_BUILD)/obj/Vtb
	@echo "== unit capture frame FIFO"
	@mkdir -p $(CAPTURE_FRAME_BUILD)/ci && cd $(CAPTURE_FRAME_BUILD)/ci && $(abspath $(CAPTURE_FRAME_BUILD)/obj/Vtb) \
	  +verilator+rand+reset+2 +verilator+seed+$(CAPTURE_SEED) > run.log 2>&1; echo $$? > run.status
	@grep "^capture_frame_fifo:" $(CAPTURE_FRAME_BUILD)/ci/run.log || true
	@test "$$(cat $(CAPTURE_FRAME_BUILD)/ci/run.status)" = 0 && ! grep -q '%Error' $(CAPTURE_FRAME_BUILD)/ci/run.log \
	  && grep -Eq '^capture_frame_fifo: [0-9]+ passed, 0 failed$$' $(CAPTURE_FRAME_BUILD)/ci/run.log
