# slice mutant proofs

# Equivalence at the slice's ports of each surviving mutant with the RTL, outside CI. Each target
# builds the mutated copy from its patch and runs the proof; build/slice_tests/proofs keeps the logs.
SLICE_PROOF_MUTANTS := 9 17 109
SLICE_PROOF_OUT := build/slice_tests/proofs

.PHONY: slice-proofs $(addprefix slice-proof-,$(SLICE_PROOF_MUTANTS))
slice-proofs: $(addprefix slice-proof-,$(SLICE_PROOF_MUTANTS))

$(addprefix slice-proof-,$(SLICE_PROOF_MUTANTS)): slice-proof-%:
	$(PYTHON) tests/proofs/slice_mutant_proof.py $* --out $(SLICE_PROOF_OUT)

# The record buffer on its clock gates, on both edges of the clock, against the reading with
# enables that the proofs above use: the RTL's buffer against the plain reading, and mutant 9's
# against the reading with a write-through of entry 13. Together with slice-proof-9 this carries
# mutant 9 from its two-edge form to the slice's ports. record-buffer-proof-bad-input puts the
# clock gate of entry 0 on the inverted clock instead, and passes only when the proof finds a
# counterexample.
RECORD_BUFFER_PROOFS := rtl 9
.PHONY: record-buffer-proofs record-buffer-proof-bad-input $(addprefix record-buffer-proof-,$(RECORD_BUFFER_PROOFS))
record-buffer-proofs: $(addprefix record-buffer-proof-,$(RECORD_BUFFER_PROOFS))

$(addprefix record-buffer-proof-,$(RECORD_BUFFER_PROOFS)): record-buffer-proof-%:
	$(PYTHON) tests/proofs/record_buffer_clock_proof.py $* --out $(SLICE_PROOF_OUT)

record-buffer-proof-bad-input:
	mkdir -p $(SLICE_PROOF_OUT)
	$(PYTHON) tests/proofs/record_buffer_clock_proof.py 9 --patch tests/proofs/record_buffer_bad_entry_0.patch \
	  --out $(SLICE_PROOF_OUT) > $(SLICE_PROOF_OUT)/bad_input.log 2>&1; \
	status=$$?; cat $(SLICE_PROOF_OUT)/bad_input.log; \
	test $$status -ne 0 && grep -q 'status FAIL' $(SLICE_PROOF_OUT)/bad_input.log
