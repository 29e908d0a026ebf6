# engine mutant proofs and the long workloads
ENGINE_TESTS := build/engine_tests
ENGINE_LONG := $(ENGINE_TESTS)/throughput

ENGINE_LONG_CASES ?= workload_long workload_every_slot workload_worst workload_even
# the RTL folder that the runs build, in place of rtl/
ENGINE_LONG_RTL ?= rtl

.PHONY: engine-throughput-long

# The workload four times over, every slot live, and the 256-key sets with the busiest and the
# most even slice, each with the refused cycles after each close; outside CI. Every case runs,
# and the target fails if any of them does.
engine-throughput-long:
	rm -rf $(ENGINE_LONG)
	mkdir -p $(ENGINE_LONG)
	$(PYTHON) tests/gen_engine_cases.py --out $(ENGINE_LONG)/cases $(ENGINE_LONG_CASES)
	echo $(ENGINE_KIT_CELLS) > $(ENGINE_LONG)/files.f
	$(PYTHON) -c 'import json; d = json.load(open("$(ENGINE_DESIGN)")); print("\n".join(d["files"] + d["bench"]["files"]))' \
	  | sed 's|^rtl/|$(ENGINE_LONG_RTL)/|' >> $(ENGINE_LONG)/files.f
	$(VERILATOR) --binary --timing -j 3 -Wno-fatal -DRTL_PROBES --top-module swag_tb -f $(ENGINE_LONG)/files.f \
	  --Mdir $(ENGINE_LONG)/verilator -o bench > $(ENGINE_LONG)/verilator_build.log 2>&1
	@status=0; \
	for name in $(ENGINE_LONG_CASES); do \
	  log=$(ENGINE_LONG)/$$name.log; \
	  start=$$(date +%s.%N); \
	  timeout 1200 $(ENGINE_LONG)/verilator/bench +test=$$name +cases=$(ENGINE_LONG)/cases/ \
	    +period_ns=$(ENGINE_PERIOD_NS) > $$log 2>&1; \
	  code=$$?; \
	  seconds=$$(awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $$start }"); \
	  grep -v '^- ' $$log | grep -v '^sweep '; \
	  last=$$(grep -v '^- ' $$log | grep -v '^\s*$$' | tail -n 1); \
	  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then \
	    echo "pass  $$name  $$seconds s"; \
	  else \
	    echo "FAIL  $$name  $$seconds s  (exit $$code: $$last)"; status=1; \
	  fi; \
	done; \
	exit $$status

# directed cases outside the sign-off bench, run like the long workloads; the bench reads the
# queues' and ports' registers by name, so these runs are on the RTL alone
ENGINE_DIRECTED_CASES ?= pane_length far_watermark_full_queue late_early_one_slice far_watermark_every_slot \
  row_pairs spill_pairs pane_crossings

.PHONY: engine-directed
engine-directed:
	$(MAKE) --no-print-directory engine-throughput-long ENGINE_LONG=$(ENGINE_TESTS)/directed \
	  ENGINE_LONG_CASES="$(ENGINE_DIRECTED_CASES)"

# The pane crossings case must fail on a fault of the pane control that passes every run of the
# sign-off bench and every other directed case: boundary P + 7L marked past the largest time. The
# case's run fails only if the bench itself reports a mismatch, not on a crash or a failed build.
ENGINE_FAULT := $(ENGINE_TESTS)/fault
ENGINE_FAULT_PATCH := tests/faults/engine_boundary_seven_beyond.patch

.PHONY: engine-directed-fault
engine-directed-fault:
	rm -rf $(ENGINE_FAULT)
	mkdir -p $(ENGINE_FAULT)/gate
	cp -r rtl $(ENGINE_FAULT)/gate/
	patch -d $(ENGINE_FAULT)/gate -p1 < $(ENGINE_FAULT_PATCH)
	@if $(MAKE) --no-print-directory engine-throughput-long ENGINE_LONG=$(ENGINE_FAULT)/run \
	  ENGINE_LONG_CASES=pane_crossings ENGINE_LONG_RTL=$(ENGINE_FAULT)/gate/rtl; then \
	  echo "the pane crossings case passed on $(ENGINE_FAULT_PATCH)"; exit 1; \
	fi; \
	test -x $(ENGINE_FAULT)/run/verilator/bench || { echo "the bench was not built"; exit 1; }; \
	grep -q '^BENCH FAIL' $(ENGINE_FAULT)/run/pane_crossings.log || { echo "the run failed without a bench mismatch"; exit 1; }; \
	echo "the pane crossings case fails on $(ENGINE_FAULT_PATCH), as it must"

# proofs that a surviving mutant of the engine changes no port of its slice; outside CI
ENGINE_PROOFS := $(ENGINE_TESTS)/proofs
ENGINE_PROOF_DEPTH ?= 4
ENGINE_PROOF_ARGS_settle_reset := --differ u_issue.settle
# pane data registers that load in every cycle and are used only after a read of their bank
ENGINE_PROOF_ARGS_pane_read_enable := $(foreach flop,e3_pane e4_pane e5_pane e6_pane e4_totals e4_record \
  u_front_rebuild.suffix $(foreach stage,4 5,$(foreach entry,0 1 2 3 4 5 6,u_front_rebuild.e$(stage)_maximum[$(entry)])),--differ $(flop))

.PHONY: engine-proofs engine-proof-bad-input

engine-proofs: engine-proof-settle_reset engine-proof-pane_read_enable

engine-proof-%:
	rm -rf $(ENGINE_PROOFS)/$*
	mkdir -p $(ENGINE_PROOFS)/$*/gate
	cp -r rtl $(ENGINE_PROOFS)/$*/gate/
	patch -d $(ENGINE_PROOFS)/$*/gate -p1 < tests/proofs/engine_$*.patch
	$(PYTHON) tests/proofs/engine_slice_equiv.py --gate $(ENGINE_PROOFS)/$*/gate/rtl --out $(ENGINE_PROOFS)/$*/proof \
	  --depth $(ENGINE_PROOF_DEPTH) $(ENGINE_PROOF_ARGS_$*)

# the proof must fail when a compared flop differs: the settle change, with settle compared
engine-proof-bad-input:
	rm -rf $(ENGINE_PROOFS)/bad_input
	mkdir -p $(ENGINE_PROOFS)/bad_input/gate
	cp -r rtl $(ENGINE_PROOFS)/bad_input/gate/
	patch -d $(ENGINE_PROOFS)/bad_input/gate -p1 < tests/proofs/engine_settle_reset.patch
	if $(PYTHON) tests/proofs/engine_slice_equiv.py --gate $(ENGINE_PROOFS)/bad_input/gate/rtl \
	  --out $(ENGINE_PROOFS)/bad_input/proof --depth $(ENGINE_PROOF_DEPTH); then \
	  echo "the proof passed a copy whose settle count differs after reset"; exit 1; \
	fi

# The spill case with both ports always ready fails the bench's drain allowance; this run logs the
# spill port and each slice's issue stage, and splits each failed drain into its causes. Outside CI.
ENGINE_SPILL_DRAIN := $(ENGINE_TESTS)/spill_drain

.PHONY: engine-spill-drain
engine-spill-drain: $(ENGINE_VERIFY)/files.f
	rm -rf $(ENGINE_SPILL_DRAIN)
	mkdir -p $(ENGINE_SPILL_DRAIN)
	cp $(ENGINE_VERIFY)/files.f $(ENGINE_SPILL_DRAIN)/files.f
	echo tests/probes/spill_drain_probe.sv >> $(ENGINE_SPILL_DRAIN)/files.f
	$(VERILATOR) --binary --timing -j 3 -Wno-fatal -DRTL_PROBES --top-module spill_drain_probe -f $(ENGINE_SPILL_DRAIN)/files.f \
	  --Mdir $(ENGINE_SPILL_DRAIN)/verilator -o bench > $(ENGINE_SPILL_DRAIN)/verilator_build.log 2>&1
	cd $(ENGINE_SPILL_DRAIN) && timeout 600 verilator/bench +test=spill +seed=5 +cases=$(CURDIR)/tests/cases/engine/ \
	  +period_ns=$(ENGINE_PERIOD_NS) > bench.log 2>&1 || true
	grep '^sweep \|BENCH' $(ENGINE_SPILL_DRAIN)/bench.log
	$(PYTHON) tests/probes/spill_drain.py $(ENGINE_SPILL_DRAIN)/bench.log $(ENGINE_SPILL_DRAIN)/spill_drain.csv
