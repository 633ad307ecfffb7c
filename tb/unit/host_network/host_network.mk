# Unit testbench of the host network port: make unit-host-network, and unit-host-network-spoil for
# the planted bad frame that the testbench must catch

BUILD ?= build

HOST_NETWORK_BUILD ?= $(BUILD)/unit/host_network
HOST_NETWORK_SOURCES := rtl/pkg/pcs_pkg.sv rtl/top/ethernet_pkg.sv rtl/top/rgmii_io.sv \
  $(wildcard rtl/common/*.sv) $(wildcard rtl/host/host_network*.sv rtl/host/mac_*.sv rtl/host/ip_*.sv) \
  rtl/host/rgmii_delay_search.sv rtl/rx/rx_delay_control.sv rtl/host/mdio_master.sv \
  sim/ecp5/DELAYF.sv sim/ecp5/IDDRX1F.sv sim/ecp5/ODDRX1F.sv \
  tb/models/pcap_writer.sv tb/models/rgmii_phy_model.sv tb/unit/host_network/tb_host_network.sv

.PHONY: unit-host-network unit-host-network-spoil

# Function splitting is off, because Verilator 5.046 then loses the sync variable of a fork in the
# long initial block and the C++ does not compile
$(HOST_NETWORK_BUILD)/obj/Vtb: $(HOST_NETWORK_SOURCES) tb/unit/unit_checks.svh tb/unit/host_network/host_network.mk
	rm -rf $(HOST_NETWORK_BUILD)/obj
	mkdir -p $(HOST_NETWORK_BUILD)
	verilator --binary --timing --timescale 1ns/1ps --x-assign unique --x-initial unique +incdir+tb/unit -j 4 \
	  -Wno-fatal --output-split-cfuncs 0 --top-module tb_host_network -Mdir $(HOST_NETWORK_BUILD)/obj -o Vtb \
	  $(HOST_NETWORK_SOURCES) > $(HOST_NETWORK_BUILD)/build.log 2>&1 || { cat $(HOST_NETWORK_BUILD)/build.log; exit 1; }

# A run passes with exit status 0, no error message and a summary line with no failures
unit-host-network: $(HOST_NETWORK_BUILD)/obj/Vtb
	@echo "== unit host_network"
	@cd $(HOST_NETWORK_BUILD) && ./obj/Vtb +verilator+rand+reset+2 +verilator+seed+1 > run.log 2>&1; echo $$? > run.status
	@tail -n 5 $(HOST_NETWORK_BUILD)/run.log
	@test "$$(cat $(HOST_NETWORK_BUILD)/run.status)" = 0 && ! grep -q '%Error' $(HOST_NETWORK_BUILD)/run.log \
	  && grep -Eq '^host_network: [0-9]+ passed, 0 failed$$' $(HOST_NETWORK_BUILD)/run.log

# One payload byte changed on the line after the expected request was taken must fail a check
unit-host-network-spoil: $(HOST_NETWORK_BUILD)/obj/Vtb
	@cd $(HOST_NETWORK_BUILD) && ./obj/Vtb +spoil +verilator+rand+reset+2 +verilator+seed+1 > spoil.log 2>&1 || true
	@grep -m3 '^FAIL' $(HOST_NETWORK_BUILD)/spoil.log || true
	@failures=$$(sed -n 's/^host_network: [0-9]* passed, \([0-9]*\) failed$$/\1/p' $(HOST_NETWORK_BUILD)/spoil.log); \
	if [ -n "$$failures" ] && [ "$$failures" -gt 0 ]; then \
	  echo "unit host_network: the planted bad frame fails $$failures checks, as it must"; \
	else \
	  echo "unit host_network: the planted bad frame was not caught ($${failures:-no summary})"; exit 1; \
	fi
