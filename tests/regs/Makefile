ROOT := $(abspath ../..)
RTL_DIR ?= $(ROOT)/rtl
BUILD ?= $(ROOT)/build/top_rtl/regs_tb
SEEDS := 1 2 3
RTL := $(RTL_DIR)/models/ICGx1_ASAP7_75t_L.v $(RTL_DIR)/cells/ide_clock_gate.sv \
       $(RTL_DIR)/cdc/ide_sync.sv $(RTL_DIR)/cdc/ide_reset_sync.sv \
       $(RTL_DIR)/top/ide_apb_bridge.sv $(RTL_DIR)/top/ide_core_regs.sv \
       $(RTL_DIR)/top/ide_regs.sv $(RTL_DIR)/top/ide_mesh.sv
BENCH := ide_mac_stub.sv ide_regs_tb.sv

.PHONY: check build
check: build
	@set -e; for seed in $(SEEDS); do \
	  echo "seed $$seed"; \
	  $(BUILD)/Vide_regs_tb +verilator+seed+$$seed +verilator+rand+reset+2 > $(BUILD)/seed$$seed.log 2>&1 || { tail -20 $(BUILD)/seed$$seed.log; exit 1; }; \
	  grep -qx "BENCH PASS" $(BUILD)/seed$$seed.log || { tail -20 $(BUILD)/seed$$seed.log; exit 1; }; \
	  ! grep -q "ERROR\|BENCH FAIL" $(BUILD)/seed$$seed.log || { tail -20 $(BUILD)/seed$$seed.log; exit 1; }; \
	  grep -E "checked|sweep|FIGURE" $(BUILD)/seed$$seed.log; \
	done

build:
	mkdir -p $(BUILD)
	verilator --binary --timing -j 4 --timescale 1ps/1fs --x-assign unique --x-initial unique \
	  -Wno-fatal -Wno-lint -Wno-style --top-module ide_regs_tb --Mdir $(BUILD) $(RTL) $(BENCH) > $(BUILD).build.log 2>&1 \
	  || { tail -30 $(BUILD).build.log; exit 1; }
