# saturation ECO at the engine: cases, bench and the revisions told apart

ECO_ENGINE := $(ECO_BUILD)/engine_verify
ECO_ENGINE_DESIGN := eco/swag.json
ECO_ENGINE_BASE_DESIGN := design.json

.PHONY: eco-engine-cases eco-engine-bench eco-engine-apart

# engine cases of the ECO revision in the copy, beside its slice cases
$(ECO_SRC)/engine_cases: $(ECO_SRC)/applied
	cd $(ECO_SRC) && $(PYTHON) tests/gen_engine_cases.py --revision eco
	touch $@

# the patched generator must still write the committed base cases
eco-engine-cases: $(ECO_SRC)/engine_cases
	rm -rf $(ECO_ENGINE)/cases_base
	cd $(ECO_SRC) && $(PYTHON) tests/gen_engine_cases.py --revision base --out $(abspath $(ECO_ENGINE))/cases_base > /dev/null
	diff -r -x README.rst tests/cases/engine $(ECO_ENGINE)/cases_base

# Every run of the ECO description, then each base run that it leaves out for the run limit, on
# that case's ECO records. The description names the copy in build/eco/src, which is moved here.
$(ECO_ENGINE)/bench.json: $(ECO_SRC)/engine_cases $(ECO_ENGINE_DESIGN) $(ECO_ENGINE_BASE_DESIGN)
	mkdir -p $(ECO_ENGINE)
	$(PYTHON) -c 'import json, sys; \
	  eco, base, source, out = sys.argv[1:]; \
	  design = json.loads(open(eco).read().replace("build/eco/src", source)); \
	  runs = design["bench"]["plusargs"]; \
	  runs += [run for run in json.load(open(base))["bench"]["plusargs"] if run not in runs]; \
	  json.dump(design, open(out, "w"), indent=2); \
	  print("\n".join(runs))' $(ECO_ENGINE_DESIGN) $(ECO_ENGINE_BASE_DESIGN) $(ECO_SRC) $@

eco-engine-bench: $(ECO_ENGINE)/bench.json
	$(MAKE) --no-print-directory verify-engine ENGINE_DESIGN=$< ENGINE_VERIFY=$(ECO_ENGINE)/bench SIM_THREADS=$(ECO_THREADS)

# The base RTL, read by the patched bench from the copy, must fail the ECO cases that saturate, and
# the ECO RTL must fail the base wrap case. A run counts only when the bench ends on its own verdict
# with a record error, so a crash or a time-out is no pass.
ECO_ENGINE_APART := $(ECO_ENGINE)/apart
ECO_ENGINE_APART_RUNS := base:saturate base:saturate_workload eco:wrap

eco-engine-apart: $(ECO_SRC)/engine_cases
	rm -rf $(ECO_ENGINE_APART)
	mkdir -p $(ECO_ENGINE_APART)/logs
	for revision in base eco; do \
	  if [ $$revision = eco ]; then rtl=$(ECO_SRC); bench=tb/swag_tb.sv; \
	  else rtl=.; bench=$(ECO_SRC)/tb/swag_tb.sv; fi; \
	  echo $(ENGINE_KIT_CELLS) > $(ECO_ENGINE_APART)/$$revision.f; \
	  $(PYTHON) -c 'import json; d = json.load(open("$(ECO_ENGINE_BASE_DESIGN)")); print("\n".join(d["files"]))' \
	    | sed "s|^|$$rtl/|" >> $(ECO_ENGINE_APART)/$$revision.f; \
	  printf '%s\n' tb/macros/fakeregfile_128x64.sv tb/macros/fakeram7_128x64.sv $$bench >> $(ECO_ENGINE_APART)/$$revision.f; \
	  $(VERILATOR) --binary --timing --x-initial unique --x-assign unique -j $(ECO_THREADS) -Wno-fatal --top-module swag_tb \
	    -f $(ECO_ENGINE_APART)/$$revision.f --Mdir $(ECO_ENGINE_APART)/$$revision -o bench \
	    > $(ECO_ENGINE_APART)/logs/build_$$revision.log 2>&1 || exit 1; \
	done
	@status=0; \
	for run in $(ECO_ENGINE_APART_RUNS); do \
	  revision=$${run%%:*}; name=$${run#*:}; \
	  if [ $$revision = eco ]; then cases=base; else cases=ECO; fi; \
	  log=$(ECO_ENGINE_APART)/logs/$$revision.$$name.log; \
	  timeout 300 $(ECO_ENGINE_APART)/$$revision/bench +test=$$name +period_ns=$(ENGINE_PERIOD_NS) > $$log 2>&1; \
	  code=$$?; \
	  last=$$(grep -v '^- ' $$log | grep -v '^\s*$$' | tail -n 1); \
	  if [ $$code -eq 0 ] && echo "$$last" | grep -q '^BENCH FAIL' && grep -q '^BENCH FAIL cycle [0-9]*: .*record' $$log; then \
	    echo "fails as it must  $$revision RTL, $$cases case $$name: $$(grep -m 1 '^BENCH FAIL cycle' $$log | cut -c 1-110)"; \
	  else \
	    echo "FAIL  $$revision RTL, $$cases case $$name was not told apart (exit $$code: $$last)"; status=1; \
	  fi; \
	done; \
	exit $$status
