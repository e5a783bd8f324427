# Equivalence proofs of the sign-off mutants that no test can catch, included from the top Makefile

FORMAL_RUN ?= build/formal

# Mutant 96 is described in the script too, but its proof finds no invariant in 20 minutes.
# At the averager's pins it is equivalent with the core reset held inactive, and differs
# with the reset free (a bound on its effect, not a proof: it stays a survivor).
FORMAL_EQUIVALENT = 95 101 11
FORMAL_BOUNDED = 96-reset-held
FORMAL_BOUNDED_DIFFERS = 96-reset-free

# The bench catches these, so each proof must find a difference: mutant 16 with clk
# alone, and the tap-capture change with free clocks
FORMAL_DIFFERS = 16 tap-capture

.PHONY: formal-mutants formal-selftest

formal-mutants:
	status=0; \
	for number in $(FORMAL_EQUIVALENT) $(FORMAL_BOUNDED); do \
	    python3 tb/formal/mutant_proof.py $$number --expect equivalent --out $(FORMAL_RUN) || status=1; \
	done; \
	exit $$status

formal-selftest:
	status=0; \
	for number in $(FORMAL_DIFFERS) $(FORMAL_BOUNDED_DIFFERS); do \
	    python3 tb/formal/mutant_proof.py $$number --expect differs --out $(FORMAL_RUN) || status=1; \
	done; \
	exit $$status

# The beam accumulator against its release 1.1 source, LANES=2 and LANES=1. The self-test
# proves a copy with a wrong add instead and must find the difference.
.PHONY: formal-accumulator formal-accumulator-selftest

formal-accumulator:
	python3 tb/formal/accumulator_equiv.py --out $(FORMAL_RUN)

formal-accumulator-selftest:
	python3 tb/formal/accumulator_equiv.py --selftest --out $(FORMAL_RUN)
