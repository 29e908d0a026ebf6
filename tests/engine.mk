PYTHON ?= python3
VERILATOR ?= verilator

ENGINE_VERIFY := build/verify_engine
ENGINE_DESIGN ?= design.json
ENGINE_PERIOD_NS := 1.176

# the clock gate wrapper instantiates a kit cell, which sign-off models itself
ENGINE_KIT_CELLS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: engine-cases check-engine-cases verify-engine

cases: engine-cases

engine-cases:
	$(PYTHON) tests/gen_engine_cases.py

# stale or hand-edited case files fail here
check-engine-cases:
	rm -rf $(ENGINE_VERIFY)/cases
	$(PYTHON) tests/gen_engine_cases.py --out $(ENGINE_VERIFY)/cases > /dev/null
	diff -r -x README.rst tests/cases/engine $(ENGINE_VERIFY)/cases

# file list and runs as the design description gives them to sign-off
$(ENGINE_VERIFY)/files.f $(ENGINE_VERIFY)/runs.txt: $(ENGINE_DESIGN) rtl/files.f
	mkdir -p $(ENGINE_VERIFY)
	echo $(ENGINE_KIT_CELLS) > $(ENGINE_VERIFY)/files.f
	$(PYTHON) -c 'import json; d = json.load(open("$(ENGINE_DESIGN)")); print("\n".join(d["files"] + d["bench"]["files"]))' >> $(ENGINE_VERIFY)/files.f
	$(PYTHON) -c 'import json; d = json.load(open("$(ENGINE_DESIGN)")); print("\n".join(d["bench"]["plusargs"]))' > $(ENGINE_VERIFY)/runs.txt

# every run in Verilator as sign-off builds it, then in the four-state simulator
verify-engine: $(ENGINE_VERIFY)/files.f $(ENGINE_VERIFY)/runs.txt
	@test -n '$(call SIM_BENCH,x,y,1)' || { echo "SIM_BENCH is not defined by tools/tools.mk"; exit 1; }
	rm -rf $(ENGINE_VERIFY)/verilator $(ENGINE_VERIFY)/logs
	mkdir -p $(ENGINE_VERIFY)/logs
	$(VERILATOR) --binary --timing --x-initial unique --x-assign unique -j 3 -Wno-fatal --top-module swag_tb -f $(ENGINE_VERIFY)/files.f \
	  --Mdir $(ENGINE_VERIFY)/verilator -o bench > $(ENGINE_VERIFY)/logs/verilator_build.log 2>&1
	@status=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	  seed=$$(echo "$$args" | sed -n 's/.*+seed=\([0-9]*\).*/\1/p'); \
	  for simulator in verilator four_state; do \
	    log=$(ENGINE_VERIFY)/logs/$$simulator.$$name.log; \
	    start=$$(date +%s.%N); \
	    if [ $$simulator = verilator ]; then \
	      timeout 120 $(ENGINE_VERIFY)/verilator/bench $$args +period_ns=$(ENGINE_PERIOD_NS) > $$log 2>&1; \
	    else \
	      timeout 1800 $(call SIM_BENCH,$(ENGINE_VERIFY)/files.f,swag_tb,$${seed:-1}) $$args +period_ns=$(ENGINE_PERIOD_NS) > $$log 2>&1; \
	    fi; \
	    seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	    last=$$(grep -v '^- ' $$log | grep -v '^\s*$$' | tail -n 1); \
	    if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed\|\$$error' $$log; then \
	      printf 'pass  %-10s %6.1f s  %s\n' $$simulator $$seconds "$$name"; \
	    else \
	      printf 'FAIL  %-10s %6.1f s  %s  (%s)\n' $$simulator $$seconds "$$name" "$$last"; status=1; \
	    fi; \
	  done; \
	done < $(ENGINE_VERIFY)/runs.txt; \
	grep -h '^FIGURE' $(ENGINE_VERIFY)/logs/verilator.*.log | sort -u; \
	exit $$status
