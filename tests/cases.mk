PYTHON ?= python3
VERILATOR ?= verilator

SLICE_VERIFY := build/verify_slice
SLICE_DESIGN ?= designs/swag_slice.json
SLICE_PERIOD_NS := 1.176

# the clock gate wrapper instantiates a kit cell, which sign-off models itself
SLICE_KIT_CELLS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: cases slice-cases check-slice-cases model-test verify-slice

cases: slice-cases

slice-cases:
	$(PYTHON) tests/gen_slice_cases.py

# stale or hand-edited case files fail here
check-slice-cases:
	rm -rf $(SLICE_VERIFY)/cases
	$(PYTHON) tests/gen_slice_cases.py --out $(SLICE_VERIFY)/cases > /dev/null
	diff -r -x README.rst tests/cases/slice $(SLICE_VERIFY)/cases

model-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/test_model.py

# every run in Verilator as sign-off builds it, then in the four-state simulator,
# with the file list and runs that the design description gives to sign-off
verify-slice: $(SLICE_DESIGN) rtl/files.f
	@test -n '$(call SIM_BENCH,x,y,1)' || { echo "SIM_BENCH is not defined by tools/tools.mk"; exit 1; }
	rm -rf $(SLICE_VERIFY)/verilator $(SLICE_VERIFY)/logs
	mkdir -p $(SLICE_VERIFY)/logs
	echo $(SLICE_KIT_CELLS) > $(SLICE_VERIFY)/files.f
	$(PYTHON) -c 'import json; d = json.load(open("$(SLICE_DESIGN)")); print("\n".join(d["files"] + d["bench"]["files"]))' >> $(SLICE_VERIFY)/files.f
	$(PYTHON) -c 'import json; d = json.load(open("$(SLICE_DESIGN)")); print("\n".join(d["bench"]["plusargs"]))' > $(SLICE_VERIFY)/runs.txt
	$(VERILATOR) --binary --timing -j 2 -Wno-fatal --top-module swag_slice_tb -f $(SLICE_VERIFY)/files.f \
	  --Mdir $(SLICE_VERIFY)/verilator -o bench > $(SLICE_VERIFY)/logs/verilator_build.log 2>&1
	@status=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	  for simulator in verilator four_state; do \
	    log=$(SLICE_VERIFY)/logs/$$simulator.$$name.log; \
	    if [ $$simulator = verilator ]; then \
	      timeout 120 $(SLICE_VERIFY)/verilator/bench $$args +period_ns=$(SLICE_PERIOD_NS) > $$log 2>&1; \
	    else \
	      timeout 600 $(call SIM_BENCH,$(SLICE_VERIFY)/files.f,swag_slice_tb,1) $$args +period_ns=$(SLICE_PERIOD_NS) > $$log 2>&1; \
	    fi; \
	    code=$$?; \
	    last=$$(grep -v '^- ' $$log | grep -v '^\s*$$' | tail -n 1); \
	    if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed\|\$$error' $$log; then \
	      echo "pass  $$simulator  $$name"; \
	    else \
	      echo "FAIL  $$simulator  $$name  (exit $$code: $$last)"; status=1; \
	    fi; \
	  done; \
	done < $(SLICE_VERIFY)/runs.txt; \
	grep -h '^FIGURE' $(SLICE_VERIFY)/logs/verilator.*workload*.log; \
	exit $$status
include tests/engine.mk
