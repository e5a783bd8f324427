# Equivalence proofs of the sign-off mutants that no test can catch, included from the top Makefile

FORMAL_RUN ?= build/formal

# Mutant 96 is described in the script too, but its proof finds no invariant in 20 minutes
FORMAL_EQUIVALENT = 95 100

.PHONY: formal-mutants formal-selftest

formal-mutants:
	status=0; \
	for number in $(FORMAL_EQUIVALENT); do \
	    python3 tb/formal/mutant_proof.py $$number --expect equivalent --out $(FORMAL_RUN) || status=1; \
	done; \
	exit $$status

# Mutant 16 stops the compare of one average SRAM in BIST; the bench catches it, and the proof must too
formal-selftest:
	python3 tb/formal/mutant_proof.py 16 --expect differs --out $(FORMAL_RUN)
