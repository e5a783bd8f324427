# Beam selector

include flow/flow.mk
include tb/netlist/netlist.mk
include tb/formal/formal.mk

SIGNOFF_CONFIG = signoff/beam_selector.toml

# Reference model
.PHONY: model-check cases cases-check
model-check:
	python3 model/check_model.py

cases:
	python3 model/gen_cases.py

# The committed vectors must be what the generator writes today
cases-check:
	rm -rf build/cases
	CASES_DIR=build/cases python3 model/gen_cases.py
	diff -r -q tests/cases build/cases --exclude=README.rst --exclude='layout_*' --exclude='netlist_*' --exclude='handoff_*' \
	  --exclude='bench_*'

# The top bench on copies of the RTL with one fault injected each (tests/cases/bench_injected):
# each fault's run must pass on the RTL as it is and fail on the copy
.PHONY: bench-injected
bench-injected:
	python3 tb/inject_fault.py --out build/injected

# Sign-off checks that need only the sources
.PHONY: function early
FUNCTION_JOBS ?= 6
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(FUNCTION_JOBS) --out build/signoff/function

# Constraints and taps on the placed database
EARLY_JOBS ?= 8
early: $(FLOW_RESULTS)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_place.odb -j $(EARLY_JOBS) --out build/signoff/early

# Whole sign-off
# The layout is rebuilt to GDS and its hand-off views are written, since sign-off compares
# them with the committed ones and the netlist simulations read the chain order. Then
# the command and the project's own checks run, each to its end, and the target fails if
# any of them fails.
# The own checks run beside the command, which takes about an hour at 8 cores.
OWN_CHECKS = netlist-scan netlist-xprop netlist-bist chain-balance slvt-share utilization clock-tree
HANDOFF_JOBS ?= 4
SIGNOFF_JOBS ?= 8
SIGNOFF_ARGS ?=
.PHONY: signoff
signoff: $(FLOW_RESULTS)/6_final.odb
	status=0; \
	$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) handoff || status=1; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) & command=$$!; \
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	wait $$command || status=1; \
	exit $$status

# Landing checks, in order; .ci/run runs each and counts them
CI_STEPS = model-check cases-check function place check-floorplan early layout-selftest
.PHONY: ci
ci: $(CI_STEPS)

include scripts/layout.mk
include handoff/handoff.mk
