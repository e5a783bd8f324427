# Beam selector

include flow/flow.mk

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
	diff -r -q tests/cases build/cases --exclude=README.rst

# Sign-off checks that need only the sources
.PHONY: function early
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants -j 8 --out build/signoff/function

# Constraints and taps on the placed database
early: $(FLOW_RESULTS)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_place.odb -j 8 --out build/signoff/early

# Landing checks, in order; .ci/run runs each and counts them
CI_STEPS = model-check cases-check function place check-floorplan early
.PHONY: ci
ci: $(CI_STEPS)
