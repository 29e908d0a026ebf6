# engine mutant proofs and the long workload
ENGINE_TESTS := build/engine_tests
ENGINE_LONG := $(ENGINE_TESTS)/throughput

.PHONY: engine-throughput-long

# the workload four times over, with the refused cycles after each close; outside CI
engine-throughput-long:
	rm -rf $(ENGINE_LONG)
	mkdir -p $(ENGINE_LONG)
	$(PYTHON) tests/gen_engine_cases.py --out $(ENGINE_LONG)/cases workload_long
	echo $(ENGINE_KIT_CELLS) > $(ENGINE_LONG)/files.f
	$(PYTHON) -c 'import json; d = json.load(open("$(ENGINE_DESIGN)")); print("\n".join(d["files"] + d["bench"]["files"]))' >> $(ENGINE_LONG)/files.f
	$(VERILATOR) --binary --timing -j 3 -Wno-fatal --top-module swag_tb -f $(ENGINE_LONG)/files.f \
	  --Mdir $(ENGINE_LONG)/verilator -o bench > $(ENGINE_LONG)/verilator_build.log 2>&1
	$(ENGINE_LONG)/verilator/bench +test=workload_long +cases=$(ENGINE_LONG)/cases/ +refusal_report \
	  +period_ns=$(ENGINE_PERIOD_NS) > $(ENGINE_LONG)/workload_long.log 2>&1; \
	status=$$?; \
	grep -v '^- ' $(ENGINE_LONG)/workload_long.log | grep -v '^sweep '; \
	test $$status -eq 0 && test "$$(grep -v '^- ' $(ENGINE_LONG)/workload_long.log | tail -n 1)" = "BENCH PASS"
