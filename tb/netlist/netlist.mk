# Gate-level simulations of the final netlist, included from the top Makefile

NETLIST ?= $(FLOW_RESULTS)/6_final.v
SCANDEF ?= $(FLOW_RESULTS)/scan_chains.def

# Files for the chip's test program: the chain order traced in the routed database, and
# the TAP map. The netlist checks read these same files.
CHAIN_DATABASE ?= $(FLOW_RESULTS)/6_final.odb
HANDOFF_TEST ?= build/handoff/test
CHAIN_ORDER ?= $(HANDOFF_TEST)/scan_chains.json
TAP_MAP ?= test/tap_map.json

# Each run writes below NETSIM_RUN, so a second netlist gets a folder of its own
NETSIM_RUN ?= build/netsim
NETSIM_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
NETSIM_CELLS_BUILT = build/netsim/cells/asap7_cells.v
NETSIM_CELLS ?= $(NETSIM_CELLS_BUILT)

# Scan runs four-state in Icarus. Verilator is faster but two-state and cannot see X.
NETSIM_SCAN_SIM ?= icarus

NETSIM_MODELS = tb/bench_faults.sv tb/models/fakeram7_64x256.sv tb/models/fakeram_256x128.sv
NETSIM_ICARUS = iverilog -g2012
NETSIM_JOBS ?= 2
NETSIM_VERILATOR = verilator --binary --timing -j $(NETSIM_JOBS) --x-assign unique --x-initial unique --timescale 1ns/1ps \
	-Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN
NETSIM_RANDOM = +verilator+rand+reset+2

.PHONY: netlist-cells netlist-scan netlist-xprop netlist-bist netlist-selftest netlist-input handoff-test

# Cell models from the kit's Liberty
$(NETSIM_CELLS_BUILT): tb/netlist/cell_models.py tb/cells/ICGx1_ASAP7_75t_R.v
	python3 tb/netlist/cell_models.py --liberty $(NETSIM_PLATFORM)/lib/NLDM --lef $(NETSIM_PLATFORM)/lef \
	    --clock-gate tb/cells/ICGx1_ASAP7_75t_R.v $@

# Races of the latch, clock buffer and clock gate models, in both simulators
netlist-cells: $(NETSIM_CELLS)
	@mkdir -p $(NETSIM_RUN)/cells
	$(NETSIM_ICARUS) -o $(NETSIM_RUN)/cells/cells.vvp -s netlist_cells_tb tb/netlist/cells_tb.sv $(NETSIM_CELLS) \
	    > $(NETSIM_RUN)/cells/icarus_build.log 2>&1 || { cat $(NETSIM_RUN)/cells/icarus_build.log; exit 1; }
	vvp -n $(NETSIM_RUN)/cells/cells.vvp > $(NETSIM_RUN)/cells/icarus.log 2>&1; status=$$?; \
	    sed 's/^/icarus: /' $(NETSIM_RUN)/cells/icarus.log; \
	    [ $$status -eq 0 ] && grep -q '^NETLIST CELLS PASS' $(NETSIM_RUN)/cells/icarus.log
	$(NETSIM_VERILATOR) --top-module netlist_cells_tb -Mdir $(NETSIM_RUN)/cells/obj tb/netlist/cells_tb.sv \
	    $(NETSIM_CELLS) > $(NETSIM_RUN)/cells/verilator_build.log 2>&1 || { cat $(NETSIM_RUN)/cells/verilator_build.log; exit 1; }
	$(NETSIM_RUN)/cells/obj/Vnetlist_cells_tb > $(NETSIM_RUN)/cells/verilator.log 2>&1; status=$$?; \
	    sed 's/^/verilator: /' $(NETSIM_RUN)/cells/verilator.log; \
	    [ $$status -eq 0 ] && grep -q '^NETLIST CELLS PASS' $(NETSIM_RUN)/cells/verilator.log

netlist-input:
	@test -f $(NETLIST) || { echo "netlist: $(NETLIST) does not exist"; exit 1; }

# Scan shift through every chain, against the chain-order file
# The file is also traced against the netlist. The simulation runs even when that
# comparison fails, so that a bad file shows both, and the target fails on either.
netlist-scan: $(NETSIM_CELLS) netlist-input
	@mkdir -p $(NETSIM_RUN)/scan
	@rm -f $(NETSIM_RUN)/scan/sim.log $(NETSIM_RUN)/scan/static.status
	python3 tb/netlist/scan_chains.py --chain-order $(CHAIN_ORDER) --netlist $(NETLIST) $(NETSIM_RUN)/scan; \
	    status=$$?; echo $$status > $(NETSIM_RUN)/scan/static.status; \
	    test -f $(NETSIM_RUN)/scan/scan_flops.svh || { echo "netlist-scan: no chain order to simulate"; exit 1; }
ifeq ($(NETSIM_SCAN_SIM),verilator)
	$(NETSIM_VERILATOR) --top-module netlist_scan_tb -Mdir $(NETSIM_RUN)/scan/obj -I$(NETSIM_RUN)/scan $(NETSIM_MODELS) \
	    tb/netlist/scan_tb.sv $(NETSIM_CELLS) $(NETLIST) > $(NETSIM_RUN)/scan/build.log 2>&1 \
	    || { tail -40 $(NETSIM_RUN)/scan/build.log; exit 1; }
	$(NETSIM_RUN)/scan/obj/Vnetlist_scan_tb +chains=$(NETSIM_RUN)/scan/chains.hex +flops=$(NETSIM_RUN)/scan/flops.hex \
	    $(NETSIM_RANDOM) > $(NETSIM_RUN)/scan/sim.log 2>&1; status=$$?; cat $(NETSIM_RUN)/scan/sim.log; \
	    [ $$status -eq 0 ] && grep -q '^NETLIST SCAN PASS' $(NETSIM_RUN)/scan/sim.log
else ifeq ($(NETSIM_SCAN_SIM),icarus)
	$(NETSIM_ICARUS) -o $(NETSIM_RUN)/scan/scan.vvp -s netlist_scan_tb -I$(NETSIM_RUN)/scan $(NETSIM_MODELS) \
	    tb/netlist/scan_tb.sv $(NETSIM_CELLS) $(NETLIST) > $(NETSIM_RUN)/scan/build.log 2>&1 \
	    || { tail -40 $(NETSIM_RUN)/scan/build.log; exit 1; }
	vvp -n $(NETSIM_RUN)/scan/scan.vvp +chains=$(NETSIM_RUN)/scan/chains.hex +flops=$(NETSIM_RUN)/scan/flops.hex \
	    > $(NETSIM_RUN)/scan/sim.log 2>&1; status=$$?; cat $(NETSIM_RUN)/scan/sim.log; \
	    [ $$status -eq 0 ] && grep -q '^NETLIST SCAN PASS' $(NETSIM_RUN)/scan/sim.log
else
	@echo "netlist-scan: NETSIM_SCAN_SIM is icarus or verilator, not $(NETSIM_SCAN_SIM)"; exit 1
endif
	@[ "$$(cat $(NETSIM_RUN)/scan/static.status)" = 0 ] \
	    || { echo "netlist-scan: $(CHAIN_ORDER) disagrees with $(NETLIST)"; exit 1; }

# Four-state start from unknown, control outputs after the resets
netlist-xprop: $(NETSIM_CELLS) netlist-input
	@mkdir -p $(NETSIM_RUN)/xprop
	@rm -f $(NETSIM_RUN)/xprop/sim.log
	$(NETSIM_ICARUS) -o $(NETSIM_RUN)/xprop/xprop.vvp -s netlist_xprop_tb $(NETSIM_MODELS) tb/netlist/xprop_tb.sv \
	    $(NETSIM_CELLS) $(NETLIST) > $(NETSIM_RUN)/xprop/build.log 2>&1 || { tail -40 $(NETSIM_RUN)/xprop/build.log; exit 1; }
	vvp -n $(NETSIM_RUN)/xprop/xprop.vvp > $(NETSIM_RUN)/xprop/sim.log 2>&1; status=$$?; \
	    cat $(NETSIM_RUN)/xprop/sim.log; \
	    [ $$status -eq 0 ] && grep -q '^NETLIST XPROP PASS' $(NETSIM_RUN)/xprop/sim.log

# BIST through the TAP map's sequence, clean, then with a stuck-at cell in each macro in turn
# The map is also checked against the interface specification. The runs go on when that
# check fails, so that a bad map shows both, and the target fails on either.
NETSIM_FAULTS = -1 0 1 2 3 4 5 6 7 8

netlist-bist: $(NETSIM_CELLS) netlist-input
	@mkdir -p $(NETSIM_RUN)/bist
	@rm -f $(NETSIM_RUN)/bist/run_*.log $(NETSIM_RUN)/bist/static.status
	python3 tb/netlist/tap_map.py --map $(TAP_MAP) --interface doc/interface.rst \
	    --include $(NETSIM_RUN)/bist/tap_map.svh; status=$$?; echo $$status > $(NETSIM_RUN)/bist/static.status; \
	    test -f $(NETSIM_RUN)/bist/tap_map.svh || { echo "netlist-bist: no TAP sequence to run"; exit 1; }
	$(NETSIM_VERILATOR) --top-module netlist_bist_tb -Mdir $(NETSIM_RUN)/bist/obj -I$(NETSIM_RUN)/bist $(NETSIM_MODELS) \
	    tb/netlist/bist_tb.sv $(NETSIM_CELLS) $(NETLIST) > $(NETSIM_RUN)/bist/build.log 2>&1 \
	    || { tail -40 $(NETSIM_RUN)/bist/build.log; exit 1; }
	@failed=0; \
	for fault in $(NETSIM_FAULTS); do \
	  log=$(NETSIM_RUN)/bist/run_$$fault.log; \
	  $(NETSIM_RUN)/bist/obj/Vnetlist_bist_tb +fault=$$fault $(NETSIM_RANDOM) +verilator+seed+$$((fault + 2)) \
	      > $$log 2>&1; status=$$?; grep -v '^- ' $$log; \
	  if [ $$status -ne 0 ] || ! grep -q '^NETLIST BIST PASS' $$log; then failed=$$((failed + 1)); fi; \
	done; \
	echo "netlist-bist: $$failed of $(words $(NETSIM_FAULTS)) runs failed"; \
	[ $$failed -eq 0 ]
	@[ "$$(cat $(NETSIM_RUN)/bist/static.status)" = 0 ] \
	    || { echo "netlist-bist: $(TAP_MAP) disagrees with the interface specification"; exit 1; }

# Each check on its bad input from tests/cases/netlist_*
# The chain-order edits start from CHAIN_ORDER, so make handoff-test comes first.
NETSIM_SELFTEST_JOBS ?= 1

netlist-selftest: $(NETSIM_CELLS_BUILT) netlist-input
	@test -f $(CHAIN_ORDER) || { echo "netlist-selftest: $(CHAIN_ORDER) does not exist; run make handoff-test"; exit 1; }
	MAKE='$(MAKE)' python3 tb/netlist/selftest.py --cases tests/cases --work $(NETSIM_RUN)/selftest \
	    --netlist $(NETLIST) --chain-order $(CHAIN_ORDER) --platform $(NETSIM_PLATFORM) --jobs $(NETSIM_SELFTEST_JOBS)

# Chain order from the routed database and the TAP map, for the chip's test program
# With SCANDEF set empty the flop order is not compared with the flow's stitching.
handoff-test:
	@mkdir -p $(HANDOFF_TEST)
	python3 tb/netlist/chain_order.py --database $(CHAIN_DATABASE) $(if $(SCANDEF),--scandef $(SCANDEF)) \
	    --output $(HANDOFF_TEST)/scan_chains.json
	python3 tb/netlist/tap_map.py --map $(TAP_MAP) --interface doc/interface.rst
	cp $(TAP_MAP) $(HANDOFF_TEST)/tap_map.json
