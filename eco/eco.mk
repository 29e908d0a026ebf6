# saturation ECO: patched copy, synthesis and bench

ECO_BUILD ?= build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_SYNTH := $(ECO_BUILD)/swag_slice
ECO_VERIFY := $(ECO_BUILD)/verify
ECO_DESIGN := eco/swag_slice.json
ECO_BASE_DESIGN := designs/swag_slice.json
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_FROZEN := rtl tb tests model designs
ECO_FROZEN_FILES = $(shell find $(ECO_FROZEN) -type f -not -name '*.pyc' | sort)
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(shell sed -e 's/#.*//' $(ECO_SRC)/rtl/files.f))
ECO_BASE_NETLIST ?= $(SLICE_BUILD)/1_synth.v
ECO_THREADS ?= 3

.PHONY: eco eco-src eco-synth eco-cells eco-bench eco-cases-base eco-apart

eco: eco-cells eco-cases-base eco-bench eco-apart

# the frozen sources with every patch applied, and the slice cases written for the ECO revision;
# a hunk that does not apply exactly, without fuzz, fails
$(ECO_BUILD)/src.stamp: FORCE
	@$(STAMP) $@ $(ECO_FROZEN_FILES) $(ECO_PATCHES) eco/eco.mk

$(ECO_SRC)/applied: $(ECO_BUILD)/src.stamp
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_FROZEN) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -d $(ECO_SRC) -p1 --fuzz=0 --forward --batch --no-backup-if-mismatch --reject-file=- < $$patch || exit 1; \
	done
	cd $(ECO_SRC) && $(PYTHON) tests/gen_slice_cases.py --revision eco
	touch $@

eco-src: $(ECO_SRC)/applied

# synthesis with the slice's script, constraints and settings
$(ECO_SYNTH)/1_synth.v: THREADS = $(ECO_THREADS)
$(ECO_SYNTH)/1_synth.v: $(ECO_SRC)/applied $(SLICE_SDC) $(SYNTH_SCRIPT) tools/tools.mk
	@mkdir -p $(ECO_SYNTH)/logs
	rm -rf $(ECO_SYNTH)/synth_stages $(ECO_SYNTH)/synth_hints
	env $(SLICE_ENV) BUILD=$(ECO_SYNTH) $(SYNTH_SETTINGS) RTL_FILES="$(ECO_RTL_FILES)" SYNTH_OUT=$@ \
		SYNTH_STAGES=$(ECO_SYNTH)/synth_stages SYNTH_HINTS=$(ECO_SYNTH)/synth_hints \
		$(call SYNTH_RUN,$@) 2>&1 | tee $(ECO_SYNTH)/logs/1_synth.log

eco-synth: $(ECO_SYNTH)/1_synth.v

# cells by type, registers and units against the base netlist, which is read here and never rebuilt
eco-cells: $(ECO_SYNTH)/1_synth.v
	@test -s $(ECO_BASE_NETLIST) || { echo "no base netlist $(ECO_BASE_NETLIST): run make synth first"; exit 1; }
	$(PYTHON) eco/cell_count.py $(ECO_BASE_NETLIST) $(ECO_SYNTH)/1_synth.v | tee $(ECO_BUILD)/cells.txt

# the patched generator must still write the committed base cases
eco-cases-base: $(ECO_SRC)/applied
	rm -rf $(ECO_BUILD)/cases_base
	cd $(ECO_SRC) && $(PYTHON) tests/gen_slice_cases.py --revision base --out $(abspath $(ECO_BUILD))/cases_base > /dev/null
	diff -r -x README.rst tests/cases/slice $(ECO_BUILD)/cases_base

# Every run of the ECO description, then each base run whose case it lacks on that case's ECO
# records, in Verilator as sign-off builds it and in the four-state simulator.
$(ECO_BUILD)/bench.json: $(ECO_SRC)/applied $(ECO_DESIGN) $(ECO_BASE_DESIGN) eco/bench_design.py
	$(PYTHON) eco/bench_design.py $(ECO_DESIGN) $(ECO_BASE_DESIGN) --source $(ECO_SRC) -o $@

eco-bench: $(ECO_BUILD)/bench.json
	$(MAKE) --no-print-directory verify-slice SLICE_DESIGN=$< SLICE_VERIFY=$(ECO_VERIFY) SIM_THREADS=$(ECO_THREADS)

# The revisions must tell each other apart: each RTL is built with the other revision's bench and
# must fail the other's cases on a record. A run counts only when the bench ends on its own verdict
# with a record error, so a crash or a time-out is no pass. Arguments: folder, kit cells, base
# description, bench, bench module, simulator flags, run flags, record error pattern, runs.
define eco_apart
	rm -rf $(1)
	mkdir -p $(1)/logs
	for revision in base eco; do \
	  if [ $$revision = eco ]; then rtl=$(ECO_SRC); bench=$(4); \
	  else rtl=.; bench=$(ECO_SRC)/$(4); fi; \
	  echo $(2) > $(1)/$$revision.f; \
	  $(PYTHON) -c 'import json; d = json.load(open("$(3)")); print("\n".join(d["files"]))' \
	    | sed "s|^|$$rtl/|" >> $(1)/$$revision.f; \
	  printf '%s\n' tb/macros/fakeregfile_128x64.sv tb/macros/fakeram7_128x64.sv $$bench >> $(1)/$$revision.f; \
	  $(VERILATOR) --binary --timing $(6) -j $(ECO_THREADS) -Wno-fatal --top-module $(5) \
	    -f $(1)/$$revision.f --Mdir $(1)/$$revision -o bench > $(1)/logs/build_$$revision.log 2>&1 || exit 1; \
	done
	@status=0; \
	for run in $(9); do \
	  revision=$${run%%:*}; name=$${run#*:}; \
	  if [ $$revision = eco ]; then cases=base; else cases=ECO; fi; \
	  log=$(1)/logs/$$revision.$$name.log; \
	  timeout 300 $(1)/$$revision/bench +test=$$name $(7) > $$log 2>&1; \
	  code=$$?; \
	  last=$$(grep -v '^- ' $$log | grep -v '^\s*$$' | tail -n 1); \
	  if [ $$code -eq 0 ] && echo "$$last" | grep -q '^BENCH FAIL' && grep -q '$(8)' $$log; then \
	    echo "fails as it must  $$revision RTL, $$cases case $$name: $$(grep -m 1 '$(8)' $$log | cut -c 1-110)"; \
	  else \
	    echo "FAIL  $$revision RTL, $$cases case $$name was not told apart (exit $$code: $$last)"; status=1; \
	  fi; \
	done; \
	exit $$status
endef

ECO_APART := $(ECO_BUILD)/apart
ECO_APART_RUNS := eco:wrap base:saturate base:wrap

eco-apart: $(ECO_SRC)/applied
	$(call eco_apart,$(ECO_APART),$(SLICE_KIT_CELLS),$(ECO_BASE_DESIGN),tb/swag_slice_tb.sv,swag_slice_tb,,+max_cycles=1000000 +period_ns=$(SLICE_PERIOD_NS),^ERROR cycle [0-9]*: .*record,$(ECO_APART_RUNS))
include eco/layout.mk
include eco/engine.mk

# Port traces of the ECO revision's routed netlists: the sustained workload, which never
# saturates, against the frozen base RTL; the saturating engine workload checked by the engine
# bench against the ECO model's records, which the base netlists must fail.
ECO_TRACE := $(ECO_BUILD)/trace
ECO_SATURATE := $(ECO_BUILD)/trace_saturate
ECO_SATURATE_RUN = +test=saturate_workload +emit_ready_pct=70 +spill_ready_pct=70 +valid_pct=90 +seed=11 \
	+cases=$(ECO_SRC)/tests/cases/engine/ +period_ns=1.176

.PHONY: eco-trace eco-trace-saturate eco-trace-saturate-bad

eco-trace: $(ECO_LAYOUT)/6_final.odb
	$(MAKE) --no-print-directory trace-compare TRACE=$(ECO_TRACE) TRACE_SLICE_DB=$(ECO_LAYOUT)/6_final.odb

eco-trace-saturate: $(ECO_LAYOUT)/6_final.odb $(ECO_SRC)/engine_cases
	$(MAKE) --no-print-directory $(ECO_SATURATE)/eco/netlist/ports.trace TRACE=$(ECO_SATURATE)/eco \
		TRACE_SLICE_DB=$(ECO_LAYOUT)/6_final.odb TRACE_RUN="$(ECO_SATURATE_RUN)"
	grep -q 'BENCH PASS' $(ECO_SATURATE)/eco/netlist/bench.txt

eco-trace-saturate-bad: $(ECO_SRC)/engine_cases
	rm -f $(ECO_SATURATE)/base/netlist/bench.txt $(ECO_SATURATE)/base/netlist/ports.trace
	-$(MAKE) --no-print-directory $(ECO_SATURATE)/base/netlist/ports.trace TRACE=$(ECO_SATURATE)/base \
		TRACE_SLICE_DB=$(SLICE_BUILD)/6_final.odb TRACE_RUN="$(ECO_SATURATE_RUN)"
	grep -q 'BENCH FAIL: [0-9]* errors' $(ECO_SATURATE)/base/netlist/bench.txt
	@echo "eco-trace-saturate-bad: the base netlists fail the saturating workload as they must"

# The project's own checks on the ECO revision: its routed slice in the base top, its synthesized
# netlist for the reset checks, its RTL and descriptions for the engine's.
ECO_CHECKS := $(ECO_BUILD)/checks
.PHONY: eco-checks

$(ECO_LAYOUT)/1_synth.v: $(ECO_SYNTH)/1_synth.v
	cp $< $@

eco-checks: $(ECO_LAYOUT)/6_final.odb $(ECO_LAYOUT)/1_synth.v $(ECO_SRC)/engine_cases
	$(MAKE) --no-print-directory checks SLICE_BUILD=$(ECO_LAYOUT) TOP_SLICE_VIEWS=$(ECO_LAYOUT) CHECKS=$(ECO_CHECKS) \
		RTL_FILES="$(ECO_RTL_FILES)" RESET_SLICE_DESIGN=$(ECO_DESIGN) RESET_ENGINE_DESIGN=$(ECO_ENGINE_DESIGN)
