CI_OUT := build/ci
CI_STEPS := model-test check-slice-cases check-engine-cases engine-directed engine-directed-fault ci-function-slice ci-function-top ci-slice ci-top-placed

.PHONY: ci ci-function-slice ci-function-top ci-top-placed

ci-function-slice:
	signoff run signoff/swag_slice.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/function_slice

ci-function-top:
	signoff run signoff/swag.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/function_top

# every step runs even after a failure, so one landing shows every miss
ci:
	@mkdir -p $(CI_OUT)
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step > $(CI_OUT)/$$step.log 2>&1; then \
	    passed=$$((passed + 1)); result=pass; \
	  else \
	    failed=$$((failed + 1)); result=FAIL; \
	  fi; \
	  echo "$$result  $$step  $$(( $$(date +%s) - start )) s"; \
	  if [ $$result = FAIL ]; then tail -n 30 $(CI_OUT)/$$step.log; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# the top is placed on views of the placed slice, since CI does not route
ci-top-placed:
	$(MAKE) ci-top SLICE_VIEW_STAGE=3_place
