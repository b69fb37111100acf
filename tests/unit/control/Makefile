# ============================================================================
# Makefile
# Unit tests of the control units
# ============================================================================

ROOT      := $(abspath ../../..)
BUILD     := $(ROOT)/build/unit/control
VERILATOR := verilator --binary --timing -j 2 -Wno-fatal --assert --timescale 1ns/1ps
RTL       := $(ROOT)/rtl
SIM       := $(ROOT)/sim

TESTS     := tb_regs tb_control tb_control_lanes1 tb_top tb_top_lanes1

REGS_FILES    := $(RTL)/pnc_sync.sv $(RTL)/pnc_reset_sync.sv \
                 $(RTL)/pnc_handshake_send.sv $(RTL)/pnc_handshake_receive.sv \
                 $(RTL)/pnc_regs.sv
CONTROL_FILES := $(SIM)/fakeram_256x128.sv $(RTL)/pnc_sram.sv $(RTL)/pnc_reset_sync.sv \
                 $(RTL)/pnc_grid_writer.sv $(RTL)/pnc_table_writer.sv \
                 $(RTL)/pnc_sequencer.sv

.PHONY: all $(TESTS)

all: $(TESTS)

$(BUILD)/tb_regs/Vtb_regs: tb_regs.sv $(REGS_FILES)
	mkdir -p $(BUILD)
	$(VERILATOR) --top-module tb_regs -Mdir $(BUILD)/tb_regs $(REGS_FILES) tb_regs.sv

$(BUILD)/tb_control/Vtb_control: tb_control.sv $(CONTROL_FILES)
	mkdir -p $(BUILD)
	$(VERILATOR) --top-module tb_control -Mdir $(BUILD)/tb_control $(CONTROL_FILES) tb_control.sv

$(BUILD)/tb_control_lanes1/Vtb_control_lanes1: tb_control.sv $(CONTROL_FILES)
	mkdir -p $(BUILD)
	$(VERILATOR) --top-module tb_control -GLANES=1 --prefix Vtb_control_lanes1 \
	  -Mdir $(BUILD)/tb_control_lanes1 $(CONTROL_FILES) tb_control.sv

# The lane adders are kit cells with no model in the kit's Verilog
FULL_ADDER ?= $(SIM)/FAx1_ASAP7_75t_L.sv
TOP_FILES  := $(sort $(wildcard $(RTL)/*.sv)) $(SIM)/fakeram_256x128.sv $(SIM)/ICGx1_ASAP7_75t_R.sv $(FULL_ADDER)

$(BUILD)/tb_top/Vtb_top: tb_top.sv $(TOP_FILES)
	mkdir -p $(BUILD)
	$(VERILATOR) --top-module tb_top -Mdir $(BUILD)/tb_top $(TOP_FILES) tb_top.sv

$(BUILD)/tb_top_lanes1/Vtb_top_lanes1: tb_top.sv $(TOP_FILES)
	mkdir -p $(BUILD)
	$(VERILATOR) --top-module tb_top -GLANES=1 --prefix Vtb_top_lanes1 \
	  -Mdir $(BUILD)/tb_top_lanes1 $(TOP_FILES) tb_top.sv

# A test passes only when its last line, after the simulator's own notes, reads PASS
tb_regs: $(BUILD)/tb_regs/Vtb_regs
tb_control: $(BUILD)/tb_control/Vtb_control
tb_control_lanes1: $(BUILD)/tb_control_lanes1/Vtb_control_lanes1
tb_top: $(BUILD)/tb_top/Vtb_top
tb_top_lanes1: $(BUILD)/tb_top_lanes1/Vtb_top_lanes1

$(TESTS):
	cd $(ROOT) && $(BUILD)/$@/V$@ +verilator+quiet $(PLUSARGS) | tee $(BUILD)/$@.log
	grep -v '^- ' $(BUILD)/$@.log | tail -n 1 | grep -q '^PASS'
