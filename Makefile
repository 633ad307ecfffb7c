# Backbone PCS monitor: build and test entry points

PYTHON ?= python3
BUILD ?= build
export TMPDIR ?= /tmp

.PHONY: test unit-blocks fault-tb check-generated pins-check pins-doc-check clock-check model-test doc-check lint device-check pack-check faults \
  faults-logic faults-netlist fault-rtl constraint-check model release release-stages release-tools

# CI set: make -j4 test. Synthesis and the top-level testbench are the longest stages, so they start
# first, and the planted faults that do not need the netlist run beside them.
test: synth tb faults-logic check-generated pins-check pins-doc-check clock-check model-test doc-check lint unit unit-blocks client-traffic \
  device-check faults size

# Verilator builds compile through ccache when it is installed. The cache lives in the build folder,
# and the copies of the planted faults inherit its place, so they reuse the objects of the main build.
ifneq ($(shell command -v ccache),)
export OBJCACHE ?= ccache
export CCACHE_DIR ?= $(abspath $(BUILD))/ccache
export CCACHE_SLOPPINESS ?= pch_defines,time_macros
endif

include tb/unit/unit.mk
include tb/unit/log/log.mk
include tb/unit/capture/capture.mk
include tb/unit/sram/sram.mk
include tb/unit/regs/regs.mk
include tb/unit/host_network/host_network.mk
include tb/unit/host_protocol/host_protocol.mk
include tb/unit/oam/oam.mk
include tb/unit/common/common.mk
include flow/flow.mk
include tb/top/tb.mk
include tb/top/release.mk
include tb/icarus/icarus.mk

# Unit testbenches of the log, capture, SRAM, register and host blocks and the dual-clock FIFO. They
# run in a make of their own, because synthesis, the top-level testbench and the planted faults hold
# most job slots of CI.
UNIT_BLOCKS := unit-delay unit-log unit-capture unit-sram unit-sram-plant unit-regs unit-host-network unit-host-network-spoil \
  unit-host-protocol unit-oam unit-oam-spoil unit-oam-trigger unit-oam-trigger-spoil unit-fifo

unit-blocks:
	$(MAKE) --no-print-directory -j 4 $(UNIT_BLOCKS)

check-generated:
	$(PYTHON) tools/gen_pkg.py --check
	$(PYTHON) tests/cases/lock_cycle_case.py --check

pins-check:
	@mkdir -p $(BUILD)/ci
	$(PYTHON) tools/pinplan.py --output $(BUILD)/ci/pins.lpf
	diff -u constraints/pins.lpf $(BUILD)/ci/pins.lpf

pins-doc-check:
	@mkdir -p $(BUILD)/ci
	$(PYTHON) tools/pin_table.py --output $(BUILD)/ci/pins_and_banks.rst
	diff -u doc/pins_and_banks.rst $(BUILD)/ci/pins_and_banks.rst

clock-check:
	$(PYTHON) tools/check_clocks.py

model-test:
	$(PYTHON) -m pytest -q tests/tools model/tests
	cd client && $(PYTHON) -m pytest -q tests

doc-check:
	$(PYTHON) tools/doc_check.py doc/*.rst

lint:
	verilator --lint-only -Wall --timing --top-module monitor_top flow/lint.vlt sim/ecp5/*.sv $$(cat flow/files.f)

# Whole design synthesized, every unit present, constraints complete, packed for the device
device-check: synth
	$(PYTHON) tools/synth_check.py $(TOP_BUILD)/synth/monitor_top.json
	$(PYTHON) tools/check_lpf.py --netlist $(TOP_BUILD)/synth/monitor_top.json constraints/pins.lpf constraints/timing.lpf
	$(MAKE) --no-print-directory pack-check

pack-check: synth
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json $(TOP_BUILD)/synth/monitor_top.json \
	  --lpf constraints/pins.lpf --lpf constraints/timing.lpf --pre-pack flow/eclk_detach.py --pre-pack flow/dcc_early.py --pack-only \
	  > $(TOP_BUILD)/pack-check.log 2>&1 || { tail -n 20 $(TOP_BUILD)/pack-check.log; exit 1; }
	grep -E "TRELLIS_(COMB|FF|IO):" $(TOP_BUILD)/pack-check.log

# Planted faults from tests/faults/faults.toml, each run in a copy of the tree. Rows with a check
# that reads the netlist wait for synthesis and start from a copy of it. The others run at a lower
# priority, to leave synthesis its core.
FAULT_BUILD ?= $(BUILD)/faults
NETLIST_CHECKS := constraint-check

faults: faults-logic faults-netlist

# The copies compile the same generated C++ as this tree, so they start once its top-level
# testbench is built and take their objects from the compiler cache instead of compiling them
# side by side.
faults-logic: tb-build
	nice -n 10 $(PYTHON) tools/plant_faults.py run --jobs 4 --workdir $(FAULT_BUILD) \
	  $(addprefix --not-check ,$(NETLIST_CHECKS))

faults-netlist: synth
	$(PYTHON) tools/plant_faults.py run --jobs 3 --workdir $(FAULT_BUILD) --seed-build $(TOP_BUILD)/synth \
	  $(addprefix --check ,$(NETLIST_CHECKS))

# Check of a planted RTL fault: lint, then the unit and top-level testbenches. The top-level set
# ends at its first failed case, since one failure catches the fault, and runs fewer cases at a
# time, since the fault runner checks several copies side by side.
FAULT_TB_FLAGS ?= --fail-fast --jobs 5
fault-rtl: lint
	$(MAKE) --no-print-directory unit
	$(MAKE) --no-print-directory unit-blocks
	$(MAKE) --no-print-directory tb TB_FLAGS="$(FAULT_TB_FLAGS)"

# Check of a planted fault that only the top-level testbench can see
fault-tb:
	$(MAKE) --no-print-directory tb TB_FLAGS="$(FAULT_TB_FLAGS)"

# Check of a planted constraints fault
constraint-check: pins-check device-check

# Build stage of each check. The fault runner makes CHECK-build in the copy before CHECK, and a copy
# that fails there counts as not built. Every compile that a check runs must be in its build stage,
# because a compile error inside the check would pass for a caught fault. Testbenches build with
# -Wno-fatal, so a warning fails lint only. Lint is a stage ahead of the top-level testbench, so a
# fault-tb row that lint rejects was never seen by the testbench.
UNIT_BINARIES := $(foreach name,$(UNIT_NAMES),$(UNIT_BUILD)/$(name)/obj/Vtb) $(LOG_UNIT_BUILD)/obj/Vtb \
  $(CAPTURE_BUILD)/obj/Vtb $(SRAM_UNIT_BUILD)/obj/Vtb $(SRAM_TABLE_BUILD)/obj/Vtb $(SRAM_TURNAROUND_BUILD)/obj/Vtb \
  $(SRAM_TURNAROUND_BUILD)/tb.vvp $(REGS_BUILD)/tb_core_registers/Vtb $(REGS_BUILD)/tb_osc_registers/Vtb \
  $(REGS_BUILD)/reset-flops/clock_reset.json $(HOST_NETWORK_BUILD)/obj/Vtb $(HOST_PROTOCOL_BUILD)/obj/Vtb \
  $(OAM_UNIT_BUILD)/obj/Vtb $(DELAY_CONTROL_BUILD)/obj/Vtb

.PHONY: elaborate lpf-parse unit-binaries fault-rtl-build fault-tb-build constraint-check-build clock-check-build model-test-build

# Errors only: the warnings of -Wall belong to lint
elaborate:
	verilator --lint-only -Wno-fatal --timing --top-module monitor_top flow/lint.vlt sim/ecp5/*.sv $$(cat flow/files.f)

lpf-parse:
	$(PYTHON) tools/check_lpf.py --parse-only constraints/pins.lpf constraints/timing.lpf

unit-binaries: $(UNIT_BINARIES)

fault-rtl-build: elaborate
	$(MAKE) --no-print-directory -j 4 unit-binaries tb-build

fault-tb-build: elaborate
	$(MAKE) --no-print-directory lint
	$(MAKE) --no-print-directory tb-build

constraint-check-build: synth lpf-parse

clock-check-build: lpf-parse

model-test-build:
	$(PYTHON) -m compileall -q model tools client tests
	cd model && $(PYTHON) -c "import importlib, pkgutil, pcsmodel; \
	  [importlib.import_module('pcsmodel.' + module.name) for module in pkgutil.iter_modules(pcsmodel.__path__)]"

model:
	formal/murphi/run.sh

# Full-size runs outside CI, from a clean checkout. The tools are checked before any stage starts,
# so the stages run in a make of their own.
release: release-tools
	$(MAKE) --no-print-directory release-stages

# The committed seed and one other must pass every check of make seeds
release-stages: SEEDS_RULE = release
release-stages: seeds unit-full tb-full tb-long model coverage four-state netlist-smoke
	$(PYTHON) tools/crossing_check.py $(TOP_BUILD)/pnr/seed1/report.json

# Tools, Python modules and device data of the release stages
RELEASE_TOOLS := make timeout cc gcc g++ yosys yosys-config nextpnr-ecp5 ecppack verilator verilator_coverage \
  iverilog vvp rumur
RELEASE_MODULES := numpy pytest tomllib
TRELLIS_DATABASE := /usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json

release-tools:
	@missing=""; \
	for tool in $(RELEASE_TOOLS); do command -v $$tool >/dev/null || missing="$$missing $$tool"; done; \
	for module in $(RELEASE_MODULES); do $(PYTHON) -c "import $$module" 2>/dev/null || missing="$$missing python3:$$module"; done; \
	if command -v yosys >/dev/null && ! yosys -q -p "help read_slang" >/dev/null 2>&1; then missing="$$missing yosys:read_slang"; fi; \
	test -f $(TRELLIS_DATABASE) || missing="$$missing $(TRELLIS_DATABASE)"; \
	if [ -n "$$missing" ]; then echo "release: missing, so nothing was run:$$missing" >&2; exit 1; fi; \
	echo "release: every tool found"
