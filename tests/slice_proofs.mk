# slice mutant proofs

# Equivalence at the slice's ports of each surviving mutant with the RTL, outside CI. Each target
# builds the mutated copy from its patch and runs the proof; build/slice_tests/proofs keeps the logs.
SLICE_PROOF_MUTANTS := 9 17 109
SLICE_PROOF_OUT := build/slice_tests/proofs

.PHONY: slice-proofs $(addprefix slice-proof-,$(SLICE_PROOF_MUTANTS))
slice-proofs: $(addprefix slice-proof-,$(SLICE_PROOF_MUTANTS))

$(addprefix slice-proof-,$(SLICE_PROOF_MUTANTS)): slice-proof-%:
	$(PYTHON) tests/proofs/slice_mutant_proof.py $* --out $(SLICE_PROOF_OUT)
