MUTANT_WORK ?= build/mutant_proof
MUTANT_CASES := $(sort $(wildcard tests/cases/mutants/*.mutant))
MUTANT_LIST ?= $(CI_OUT)/top_mutants/mutants/mutants.csv

.PHONY: mutant-proofs mutant-proof

# every description ends as it expects, the bad input with a difference
mutant-proofs:
	status=0; \
	for description in $(MUTANT_CASES); do \
	  python3 scripts/mutant_proof.py --work $(MUTANT_WORK) $$description || status=1; \
	done; \
	exit $$status

# one mutant: MUTANT=description, or NUMBER=n from the list of a sign-off run
mutant-proof:
	python3 scripts/mutant_proof.py --work $(MUTANT_WORK) \
	  $(if $(MUTANT),$(MUTANT),--list $(MUTANT_LIST) --number $(NUMBER))
