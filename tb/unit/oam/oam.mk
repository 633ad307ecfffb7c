# Unit testbench of the OAM unit with the message counters: make unit-oam, and unit-oam-spoil for the
# planted expectation that the testbench must catch

BUILD ?= build

OAM_UNIT_BUILD ?= $(BUILD)/unit/oam
OAM_UNIT_SOURCES := rtl/pkg/pcs_pkg.sv rtl/slice/oam_reassembly.sv rtl/slice/slice_counters.sv \
  tb/unit/oam/tb_oam_reassembly.sv

.PHONY: unit-oam unit-oam-spoil

$(OAM_UNIT_BUILD)/obj/Vtb: $(OAM_UNIT_SOURCES) tb/unit/unit_checks.svh tb/unit/oam/oam.mk
	rm -rf $(OAM_UNIT_BUILD)/obj
	mkdir -p $(OAM_UNIT_BUILD)
	verilator --binary --timing --timescale 1ns/1ps --x-assign unique --x-initial unique +incdir+tb/unit -j 2 \
	  -Wno-fatal --top-module tb_oam_reassembly -Mdir $(OAM_UNIT_BUILD)/obj -o Vtb $(OAM_UNIT_SOURCES) \
	  > $(OAM_UNIT_BUILD)/build.log 2>&1 || { cat $(OAM_UNIT_BUILD)/build.log; exit 1; }

# A run passes with exit status 0, no error message (the unit's own assertions print one) and a
# summary line with no failures
unit-oam: $(OAM_UNIT_BUILD)/obj/Vtb
	@echo "== unit oam"
	@cd $(OAM_UNIT_BUILD) && ./obj/Vtb +verilator+rand+reset+2 +verilator+seed+1 +verilator+error+limit+100000 > run.log 2>&1; echo $$? > run.status
	@grep -E "^(FAIL|[a-z0-9 ]+: [0-9]+ messages|[0-9]+ breaks)|passed, [0-9]+ failed" $(OAM_UNIT_BUILD)/run.log
	@test "$$(cat $(OAM_UNIT_BUILD)/run.status)" = 0 && ! grep -q '%Error' $(OAM_UNIT_BUILD)/run.log \
	  && grep -Eq '^oam_reassembly: [0-9]+ passed, 0 failed$$' $(OAM_UNIT_BUILD)/run.log

# Messages past 60 bytes expected ok must fail their checks and the counters
unit-oam-spoil: $(OAM_UNIT_BUILD)/obj/Vtb
	@cd $(OAM_UNIT_BUILD) && ./obj/Vtb +spoil +verilator+rand+reset+2 +verilator+seed+1 > spoil.log 2>&1 || true
	@grep -m3 '^FAIL' $(OAM_UNIT_BUILD)/spoil.log || true
	@failures=$$(sed -n 's/^oam_reassembly: [0-9]* passed, \([0-9]*\) failed$$/\1/p' $(OAM_UNIT_BUILD)/spoil.log); \
	if [ -n "$$failures" ] && [ "$$failures" -gt 0 ]; then \
	  echo "unit oam: the planted expectation fails $$failures checks, as it must"; \
	else \
	  echo "unit oam: the planted expectation was not caught ($${failures:-no summary})"; exit 1; \
	fi

# Unit testbench of the OAM match and threshold: make unit-oam-trigger, and unit-oam-trigger-spoil
# for a planted expectation
OAM_TRIGGER_BUILD ?= $(BUILD)/unit/oam_trigger
OAM_TRIGGER_SOURCES := rtl/pkg/pcs_pkg.sv rtl/slice/oam_reassembly.sv tb/unit/oam/tb_oam_trigger.sv

.PHONY: unit-oam-trigger unit-oam-trigger-run unit-oam-trigger-spoil

$(OAM_TRIGGER_BUILD)/obj/Vtb: $(OAM_TRIGGER_SOURCES) tb/unit/unit_checks.svh tb/unit/oam/oam.mk
	rm -rf $(OAM_TRIGGER_BUILD)/obj
	mkdir -p $(OAM_TRIGGER_BUILD)
	verilator --binary --timing --timescale 1ns/1ps --x-assign unique --x-initial unique +incdir+tb/unit -j 2 \
	  -Wno-fatal --top-module tb_oam_trigger -Mdir $(OAM_TRIGGER_BUILD)/obj -o Vtb $(OAM_TRIGGER_SOURCES) \
	  > $(OAM_TRIGGER_BUILD)/build.log 2>&1 || { cat $(OAM_TRIGGER_BUILD)/build.log; exit 1; }

unit-oam-trigger: unit-oam-trigger-run
	@test "$$(cat $(OAM_TRIGGER_BUILD)/run.status)" = 0 && ! grep -q '%Error' $(OAM_TRIGGER_BUILD)/run.log \
	  && grep -Eq '^oam_trigger: [0-9]+ passed, 0 failed$$' $(OAM_TRIGGER_BUILD)/run.log

unit-oam-trigger-run: $(OAM_TRIGGER_BUILD)/obj/Vtb
	@echo "== unit oam trigger"
	@cd $(OAM_TRIGGER_BUILD) && ./obj/Vtb +verilator+rand+reset+2 +verilator+seed+1 +verilator+error+limit+100000 > run.log 2>&1; echo $$? > run.status
	@grep -E "^(FAIL|longest load|random rounds|[0-9]+ closes)|passed, [0-9]+ failed" $(OAM_TRIGGER_BUILD)/run.log | cut -c1-200 | head -40

# The stamp expected for every match fire is taken one bit off, and the run must report more
# failures than the clean one, so the check shows while the unit has failures of its own
unit-oam-trigger-spoil: unit-oam-trigger-run
	@cd $(OAM_TRIGGER_BUILD) && ./obj/Vtb +plant=stamp +verilator+rand+reset+2 +verilator+seed+1 > spoil.log 2>&1 || true
	@grep -m3 '^FAIL match fire with the stamp' $(OAM_TRIGGER_BUILD)/spoil.log || true
	@clean=$$(sed -n 's/^oam_trigger: [0-9]* passed, \([0-9]*\) failed$$/\1/p' $(OAM_TRIGGER_BUILD)/run.log); \
	spoiled=$$(sed -n 's/^oam_trigger: [0-9]* passed, \([0-9]*\) failed$$/\1/p' $(OAM_TRIGGER_BUILD)/spoil.log); \
	if [ -n "$$clean" ] && [ -n "$$spoiled" ] && [ "$$spoiled" -gt "$$clean" ]; then \
	  echo "unit oam trigger: the planted stamp adds failures ($$clean before, $$spoiled after), as it must"; \
	else \
	  echo "unit oam trigger: the planted stamp was not caught ($${clean:-no summary} before, $${spoiled:-no summary} after)"; \
	  exit 1; \
	fi
