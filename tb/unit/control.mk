# Unit tests of the control and test units: registers, crossings, TAP, BIST and wrappers
# Usage: make -f tb/unit/control.mk [SEED=n]
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
RTL ?= $(ROOT)/rtl
UNIT := $(ROOT)/tb/unit
CELLS ?= $(ROOT)/tb/cells
MODELS ?= $(ROOT)/tb/models
BUILD ?= $(ROOT)/build/ctrl/unit
SEED ?= 1

VERILATOR ?= verilator
VERILATOR_FLAGS := --binary --timing --timescale 1ps/1ps -j 4 -Wall -Wno-UNUSEDSIGNAL -Wno-DECLFILENAME -Wno-BLKSEQ \
  -Wno-fatal --sched-zero-delay --x-assign unique --x-initial unique
IVERILOG ?= iverilog

UNIT_TESTS := cdc_handshake tap_controller apb_regs mbist_controller wrappers
TESTS := $(UNIT_TESTS) bist_path

cdc_handshake_SOURCES := $(RTL)/sync_bit.sv $(RTL)/reset_sync.sv $(RTL)/reset_seen.sv $(RTL)/cdc_handshake.sv \
  $(UNIT)/cdc_handshake_tb.sv
tap_controller_SOURCES := $(RTL)/sync_bit.sv $(RTL)/tap_controller.sv $(UNIT)/tap_controller_tb.sv
apb_regs_SOURCES := $(RTL)/reset_sync.sv $(RTL)/apb_regs.sv $(UNIT)/apb_regs_tb.sv
mbist_controller_SOURCES := $(RTL)/sync_bit.sv $(RTL)/mbist_controller.sv $(UNIT)/mbist_macro_model.sv \
  $(UNIT)/mbist_controller_tb.sv
wrappers_SOURCES := $(CELLS)/ICGx1_ASAP7_75t_R.v $(RTL)/clock_gate.sv $(RTL)/sync_bit.sv $(RTL)/reset_sync.sv \
  $(UNIT)/wrappers_tb.sv

bist_path_SOURCES := $(CELLS)/ICGx1_ASAP7_75t_R.v $(ROOT)/tb/bench_faults.sv $(MODELS)/fakeram7_64x256.sv $(MODELS)/fakeram_256x128.sv \
  $(wildcard $(RTL)/*.sv) $(UNIT)/bist_path_tb.sv

CONTROL_RTL := $(RTL)/sync_bit.sv $(RTL)/reset_sync.sv $(RTL)/reset_seen.sv $(RTL)/clock_gate.sv $(RTL)/cdc_handshake.sv \
  $(RTL)/apb_regs.sv $(RTL)/tap_controller.sv $(RTL)/mbist_controller.sv

.PHONY: all lint xcheck wrappers_icarus $(TESTS)

all: lint $(UNIT_TESTS) wrappers_icarus xcheck bist_path

# The crossing's reset_seen flops clear at once on the local reset, while its handshake
# flops take the same synchronized reset at the clock edge.
lint:
	@mkdir -p $(BUILD)
	for top in apb_regs cdc_handshake tap_controller mbist_controller; do \
	  $(VERILATOR) --lint-only -Wall -Wno-UNUSEDSIGNAL -Wno-SYNCASYNCNET --top-module $$top $(CONTROL_RTL) || exit 1; \
	done
	$(VERILATOR) --lint-only -Wall --top-module clock_gate $(RTL)/clock_gate.sv $(CELLS)/ICGx1_ASAP7_75t_R.v

$(TESTS):
	@mkdir -p $(BUILD)
	$(VERILATOR) $(VERILATOR_FLAGS) --top-module $@_tb --Mdir $(BUILD)/$@ -o $@_tb $($@_SOURCES) \
	  > $(BUILD)/$@.build.log 2>&1 || { tail -30 $(BUILD)/$@.build.log; exit 1; }
	$(BUILD)/$@/$@_tb +verilator+seed+$(SEED) +verilator+rand+reset+2 $(PLUSARGS) > $(BUILD)/$@.log 2>&1 \
	  || { tail -30 $(BUILD)/$@.log; exit 1; }
	@grep -v '^- ' $(BUILD)/$@.log | tail -20
	@grep -q '^PASS' $(BUILD)/$@.log

# The clock gate model under Icarus as well
wrappers_icarus:
	@mkdir -p $(BUILD)
	$(IVERILOG) -g2012 -o $(BUILD)/wrappers.vvp -s wrappers_tb $(wrappers_SOURCES)
	vvp -n $(BUILD)/wrappers.vvp > $(BUILD)/wrappers_icarus.log 2>&1 || { tail -30 $(BUILD)/wrappers_icarus.log; exit 1; }
	@grep -v '^- ' $(BUILD)/wrappers_icarus.log | tail -3
	@grep -q '^PASS' $(BUILD)/wrappers_icarus.log

# Four-state run: no output of these units may be unknown once every reset has been applied
xcheck:
	@mkdir -p $(BUILD)
	$(IVERILOG) -g2012 -o $(BUILD)/xcheck.vvp -s control_xcheck_tb $(CELLS)/ICGx1_ASAP7_75t_R.v $(CONTROL_RTL) \
	  $(UNIT)/control_xcheck_tb.sv
	vvp -n $(BUILD)/xcheck.vvp > $(BUILD)/xcheck.log 2>&1 || { tail -30 $(BUILD)/xcheck.log; exit 1; }
	@tail -5 $(BUILD)/xcheck.log
	@grep -q '^PASS' $(BUILD)/xcheck.log
