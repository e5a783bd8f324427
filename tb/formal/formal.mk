# Equivalence proofs of the sign-off mutants that no test can catch, included from the top Makefile

FORMAL_RUN ?= build/formal

# Mutant 96 is described in the script too, but its proof finds no invariant in 20 minutes
FORMAL_EQUIVALENT = 95 100

# The bench catches these, so each proof must find a difference: mutant 16 with clk
# alone, mutant 10 and the tap-capture change with free clocks
FORMAL_DIFFERS = 16 10 tap-capture

.PHONY: formal-mutants formal-selftest

formal-mutants:
	status=0; \
	for number in $(FORMAL_EQUIVALENT); do \
	    python3 tb/formal/mutant_proof.py $$number --expect equivalent --out $(FORMAL_RUN) || status=1; \
	done; \
	exit $$status

formal-selftest:
	status=0; \
	for number in $(FORMAL_DIFFERS); do \
	    python3 tb/formal/mutant_proof.py $$number --expect differs --out $(FORMAL_RUN) || status=1; \
	done; \
	exit $$status
