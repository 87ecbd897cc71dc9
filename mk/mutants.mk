# Equivalence proofs of the two mutants that the sign-off leaves alive

.PHONY: mutants-formal

# Bad input: make mutants-formal MUTANT_CASES=tests/cases/mutant_span_bit2.mutant
# (or tests/cases/mutant_fcs_good.mutant)
MUTANT_CASES ?= tests/formal/span_bit0.mutant tests/formal/fcs_last.mutant
MUTANTS_OUT ?= build/ownchecks/mutants
mutants-formal:
	@status=0; for case in $(MUTANT_CASES); do \
		MUTANTS_OUT=$(MUTANTS_OUT) scripts/mutants/prove.sh $$case || status=1; \
	done; exit $$status
