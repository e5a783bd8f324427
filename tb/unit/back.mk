# Unit tests of the accumulator, averager, top-k selector and report stream against the reference model
# Usage: make -f tb/unit/back.mk [SEED=n] [all | lint | <test>]
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
RTL ?= $(ROOT)/rtl
UNIT := $(ROOT)/tb/unit
BUILD ?= $(ROOT)/build/back/unit
VECTORS ?= $(BUILD)/vectors
SEED ?= 1

# Clock gate wrapper with the cell model, and the average SRAM macro model
CLOCK_GATE_MODEL ?= $(RTL)/clock_gate.sv $(ROOT)/tb/cells/ICGx1_ASAP7_75t_R.v
SRAM_MODEL ?= $(ROOT)/tb/bench_faults.sv $(ROOT)/tb/models/fakeram_256x128.sv

VERILATOR ?= verilator
VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -j 4 -Wall -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-fatal --x-assign unique --x-initial unique

TESTS := beam_accumulator_lanes2 beam_accumulator_lanes1 average_update average_sram power_average \
         topk_select report_stream back_chain_lanes2 back_chain_lanes1

ACCUMULATOR_SOURCES := $(CLOCK_GATE_MODEL) $(RTL)/beam_accumulator.sv $(RTL)/carry_select_adder.sv
AVERAGER_SOURCES := $(CLOCK_GATE_MODEL) $(SRAM_MODEL) $(RTL)/average_sram.sv $(RTL)/average_update.sv $(RTL)/power_average.sv
TOPK_SOURCES := $(CLOCK_GATE_MODEL) $(RTL)/topk_select.sv
REPORT_SOURCES := $(CLOCK_GATE_MODEL) $(RTL)/report_stream.sv
CHAIN_SOURCES := $(sort $(ACCUMULATOR_SOURCES) $(AVERAGER_SOURCES) $(TOPK_SOURCES) $(REPORT_SOURCES))

.PHONY: all lint vectors models $(TESTS)

all: lint $(TESTS)

# The clock gate model's latch shows as a net flopped both ways, and the unused bits are
# the dropped ends of shifted words.
lint: models
	verilator --lint-only -Wall -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-SYNCASYNCNET --top-module beam_accumulator $(ACCUMULATOR_SOURCES)
	verilator --lint-only -Wall -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-SYNCASYNCNET --top-module power_average $(AVERAGER_SOURCES)
	verilator --lint-only -Wall -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-SYNCASYNCNET --top-module topk_select $(TOPK_SOURCES)
	verilator --lint-only -Wall -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-SYNCASYNCNET --top-module report_stream $(REPORT_SOURCES)

models:
	@for file in $(CLOCK_GATE_MODEL) $(SRAM_MODEL); do test -f $$file || { echo "missing model $$file"; exit 1; }; done

vectors: $(VECTORS)/acc_snapshots.hex

$(VECTORS)/acc_snapshots.hex: $(UNIT)/gen_unit_vectors.py $(ROOT)/model/beam_model.py
	python3 $(UNIT)/gen_unit_vectors.py $(VECTORS) --seed $(SEED)

# build TEST, TOP, SOURCES, EXTRA FLAGS
define build
	@mkdir -p $(BUILD)
	$(VERILATOR) $(VERILATOR_FLAGS) --Mdir $(BUILD)/$(1) --top-module $(2) $(4) $(3) -o $(1) > $(BUILD)/$(1).build.log 2>&1 \
	  || { tail -40 $(BUILD)/$(1).build.log; exit 1; }
endef

# run TEST, PLUSARGS
define run
	$(BUILD)/$(1)/$(1) +vectors=$(VECTORS) +verilator+seed+$(SEED) +verilator+rand+reset+2 $(2) > $(BUILD)/$(1).log 2>&1 \
	  || { tail -30 $(BUILD)/$(1).log; echo "$(1): FAIL"; exit 1; }
	@grep -v "^-" $(BUILD)/$(1).log | tail -3
endef

beam_accumulator_lanes2: models vectors
	$(call build,$@,beam_accumulator_tb,$(ACCUMULATOR_SOURCES) $(UNIT)/beam_accumulator_tb.sv,-GLANES=2)
	$(call run,$@,+gaps=0)
	$(call run,$@,+gaps=40)

beam_accumulator_lanes1: models vectors
	$(call build,$@,beam_accumulator_tb,$(ACCUMULATOR_SOURCES) $(UNIT)/beam_accumulator_tb.sv,-GLANES=1)
	$(call run,$@,+gaps=20)

average_update: models vectors
	$(call build,$@,average_update_tb,$(RTL)/average_update.sv $(UNIT)/average_update_tb.sv,)
	$(call run,$@,)

average_sram: models
	$(call build,$@,average_sram_tb,$(CLOCK_GATE_MODEL) $(SRAM_MODEL) $(RTL)/average_sram.sv $(UNIT)/average_sram_tb.sv,)
	$(call run,$@,)

power_average: models vectors
	$(call build,$@,power_average_tb,$(AVERAGER_SOURCES) $(UNIT)/power_average_tb.sv,)
	$(call run,$@,+gaps=0 +ready=100)
	$(call run,$@,+gaps=30 +ready=60)

topk_select: models vectors
	$(call build,$@,topk_select_tb,$(TOPK_SOURCES) $(UNIT)/topk_select_tb.sv,)
	$(call run,$@,+take=0)
	$(call run,$@,+take=25)

report_stream: models vectors
	$(call build,$@,report_stream_tb,$(REPORT_SOURCES) $(UNIT)/report_stream_tb.sv,)
	$(call run,$@,+ready=100)
	$(call run,$@,+ready=50)
	$(call run,$@,+ready=10)

back_chain_lanes2: models vectors
	$(call build,$@,back_chain_tb,$(CHAIN_SOURCES) $(UNIT)/back_chain_tb.sv,-GLANES=2)
	$(call run,$@,+ready=100)
	$(call run,$@,+ready=30)

back_chain_lanes1: models vectors
	$(call build,$@,back_chain_tb,$(CHAIN_SOURCES) $(UNIT)/back_chain_tb.sv,-GLANES=1)
	$(call run,$@,+ready=100)
