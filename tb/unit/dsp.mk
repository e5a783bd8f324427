# Unit bench of column_dft10, row_dft6 and beam_power against the reference model.
# Usage: make -f tb/unit/dsp.mk [SEED=<n>] [RANDOM=<vectors per unit>]
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD ?= $(ROOT)/build/dsp/sim
VECTORS ?= $(BUILD)/vectors
SEED ?= 1
RANDOM ?= 25000

RTL := \
  $(ROOT)/rtl/carry_save_tree.sv \
  $(ROOT)/rtl/carry_select_adder.sv \
  $(ROOT)/rtl/winograd5.sv \
  $(ROOT)/rtl/column_dft10.sv \
  $(ROOT)/rtl/row_dft6.sv \
  $(ROOT)/rtl/beam_power.sv

VERILATOR_FLAGS := --binary --timing -j 4 --x-assign unique --x-initial unique \
  -Wall -Wno-UNUSEDSIGNAL -Wno-WIDTHEXPAND -Wno-BLKSEQ -Wno-DECLFILENAME --top-module dsp_tb

.PHONY: all lint vectors run
all: lint run

# The unused bits are the discarded low halves of the rounded sums.
lint:
	for top in column_dft10 row_dft6 beam_power; do \
	  verilator --lint-only -Wall -Wno-UNUSEDSIGNAL -Wno-WIDTHEXPAND --top-module $$top $(RTL) || exit 1; \
	done

vectors: $(VECTORS)/counts.hex

$(VECTORS)/counts.hex: $(ROOT)/tb/unit/dsp_vectors.py $(ROOT)/model/beam_model.py
	python3 $(ROOT)/tb/unit/dsp_vectors.py $(VECTORS) --seed $(SEED) --random $(RANDOM)

$(BUILD)/obj/dsp_tb: $(RTL) $(ROOT)/tb/unit/dsp_tb.sv
	@mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) --Mdir $(BUILD)/obj -o dsp_tb $(RTL) $(ROOT)/tb/unit/dsp_tb.sv > $(BUILD)/build.log 2>&1 \
	  || { tail -30 $(BUILD)/build.log; exit 1; }

# back to back, then with bubbles and a reset at another point
run: $(BUILD)/obj/dsp_tb vectors
	$(BUILD)/obj/dsp_tb +vectors=$(VECTORS) +gaps=0 +reset_at=10000 +verilator+seed+$(SEED) +verilator+rand+reset+2 \
	  | tee $(BUILD)/back_to_back.log
	@grep -q '^PASS' $(BUILD)/back_to_back.log
	$(BUILD)/obj/dsp_tb +vectors=$(VECTORS) +gaps=35 +reset_at=17001 +verilator+seed+$(SEED) +verilator+rand+reset+2 \
	  | tee $(BUILD)/gaps.log
	@grep -q '^PASS' $(BUILD)/gaps.log
