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

# the revisions told apart, as at the slice (eco_apart in eco/eco.mk)
ECO_ENGINE_APART := $(ECO_ENGINE)/apart
ECO_ENGINE_APART_RUNS := base:saturate base:saturate_workload eco:wrap

eco-engine-apart: $(ECO_SRC)/engine_cases
	$(call eco_apart,$(ECO_ENGINE_APART),$(ENGINE_KIT_CELLS),$(ECO_ENGINE_BASE_DESIGN),tb/swag_tb.sv,swag_tb,--x-initial unique --x-assign unique,+period_ns=$(ENGINE_PERIOD_NS),^BENCH FAIL cycle [0-9]*: .*record,$(ECO_ENGINE_APART_RUNS))
