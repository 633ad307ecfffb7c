# Unit testbench of host_protocol: make unit-host-protocol

BUILD ?= build
UNIT_INIT_SEED ?= 1

HOST_PROTOCOL_BUILD := $(BUILD)/unit/host_protocol
HOST_PROTOCOL_RTL := rtl/common/synchronizer.sv rtl/common/gray_decoder.sv rtl/host/register_bridge.sv \
  rtl/host/host_registers.sv rtl/host/response_store.sv rtl/host/host_protocol.sv
HOST_PROTOCOL_SIM = cd $(HOST_PROTOCOL_BUILD) && obj/Vtb +verilator+rand+reset+2 +verilator+seed+$(UNIT_INIT_SEED)

.PHONY: unit-host-protocol

$(HOST_PROTOCOL_BUILD)/obj/Vtb: tb/unit/host_protocol/tb_host_protocol.sv tb/unit/host_protocol/host_protocol.mk $(HOST_PROTOCOL_RTL)
	rm -rf $(HOST_PROTOCOL_BUILD)/obj
	mkdir -p $(HOST_PROTOCOL_BUILD)
	verilator --binary --timing --timescale 1ns/1ps --x-assign unique --x-initial unique -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC -Wno-IMPLICITSTATIC \
	  -Wno-fatal --top-module tb_host_protocol -Mdir $(HOST_PROTOCOL_BUILD)/obj -o Vtb \
	  $(HOST_PROTOCOL_RTL) tb/unit/host_protocol/tb_host_protocol.sv \
	  > $(HOST_PROTOCOL_BUILD)/build.log 2>&1 || { cat $(HOST_PROTOCOL_BUILD)/build.log; exit 1; }

# The clean run must pass every check, and a run with one expected value spoiled must fail one more.
unit-host-protocol: $(HOST_PROTOCOL_BUILD)/obj/Vtb
	@echo "== unit host_protocol"
	@$(HOST_PROTOCOL_SIM) > run.log 2>&1; echo $$? > run.status
	@tail -n 5 $(HOST_PROTOCOL_BUILD)/run.log
	@test "$$(cat $(HOST_PROTOCOL_BUILD)/run.status)" = 0 && ! grep -q '%Error' $(HOST_PROTOCOL_BUILD)/run.log \
	  && grep -Eq '^host_protocol: [0-9]+ passed, 0 failed$$' $(HOST_PROTOCOL_BUILD)/run.log
	@$(HOST_PROTOCOL_SIM) +spoil > spoil.log 2>&1 || true
	@grep -m3 '^FAIL' $(HOST_PROTOCOL_BUILD)/spoil.log || true
	@grep -Eq '^host_protocol: [0-9]+ passed, [1-9][0-9]* failed$$' $(HOST_PROTOCOL_BUILD)/spoil.log \
	  && echo "unit host_protocol: the spoiled expected value is caught, as it must be" \
	  || { echo "unit host_protocol: the spoiled expected value was not caught"; exit 1; }
