# Unit benches of the sample path at LANES = 2 and LANES = 1, and of the macro models.
# Usage: make -f tb/unit/sample_path.mk [CLOCK_GATE=<model>] [SEED=<n>]
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD ?= $(ROOT)/build/store/sim
RTL_DIR ?= $(ROOT)/rtl
MODEL_DIR ?= $(ROOT)/tb/models
# The clock gate wrapper with the kit cell model, or a behavioural stand-in if they are missing
CELL_CLOCK_GATE := $(ROOT)/rtl/clock_gate.sv $(ROOT)/tb/cells/ICGx1_ASAP7_75t_R.v
CLOCK_GATE ?= $(if $(filter 2,$(words $(wildcard $(CELL_CLOCK_GATE)))),$(CELL_CLOCK_GATE),$(ROOT)/build/store/clock_gate.sv)
SEED ?= 1
COLUMN_LATENCY ?= 11

SOURCES := \
  $(RTL_DIR)/sample_ingest.sv \
  $(RTL_DIR)/row_sram.sv \
  $(RTL_DIR)/snapshot_store.sv \
  $(RTL_DIR)/snapshot_crossbar.sv \
  $(ROOT)/tb/bench_faults.sv $(MODEL_DIR)/fakeram7_64x256.sv \
  $(ROOT)/tb/unit/column_delay.sv \
  $(ROOT)/tb/unit/sample_path_tb.sv \
  $(CLOCK_GATE)

RTL := $(filter-out %/clock_gate.sv,$(filter $(RTL_DIR)/%,$(SOURCES)))

VERILATOR_FLAGS := --binary --timing -j 4 --x-assign unique --x-initial unique \
  -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND -Wno-LATCH -Wno-INITIALDLY --top-module sample_path_tb

.PHONY: all lint lanes2 lanes1 models
all: lint lanes2 lanes1 models

# The unused bits are TDATA 255:240, row_side[19] at the store and the untagged rows' tags.
# The cell model's latch has an event list, which makes its enables look asynchronous.
lint:
	for top in sample_ingest snapshot_store snapshot_crossbar; do \
	  verilator --lint-only -Wall -Wno-UNUSEDSIGNAL -Wno-DECLFILENAME -Wno-SYNCASYNCNET --top-module $$top \
	    $(RTL) $(ROOT)/tb/bench_faults.sv $(MODEL_DIR)/fakeram7_64x256.sv $(CLOCK_GATE) || exit 1; \
	done

lanes2 lanes1: lanes%: $(SOURCES)
	@for file in $(CLOCK_GATE); do test -f $$file || { echo "missing clock gate model $$file"; exit 1; }; done
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) -GLANES=$* -GSEED=$(SEED) -GCOLUMN_LATENCY=$(COLUMN_LATENCY) \
	  --Mdir $(BUILD)/lanes$* -o sample_path_tb $(SOURCES) > $(BUILD)/lanes$*.build.log
	$(BUILD)/lanes$*/sample_path_tb +verilator+seed+$(SEED) +verilator+rand+reset+2 | tee $(BUILD)/lanes$*.log
	@grep -q '^PASS' $(BUILD)/lanes$*.log

MODELS := $(ROOT)/tb/bench_faults.sv $(MODEL_DIR)/fakeram7_64x256.sv $(MODEL_DIR)/fakeram_256x128.sv $(ROOT)/tb/unit/fakeram_models_tb.sv

models: $(MODELS)
	mkdir -p $(BUILD)
	verilator --binary --timing -j 4 -Wno-INITIALDLY --top-module fakeram_models_tb -GSEED=$(SEED) \
	  --Mdir $(BUILD)/models -o fakeram_models_tb $(MODELS) > $(BUILD)/models.build.log
	$(BUILD)/models/fakeram_models_tb +verilator+seed+$(SEED) | tee $(BUILD)/models.log
	@grep -q '^PASS' $(BUILD)/models.log
