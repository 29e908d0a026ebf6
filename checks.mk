CHECKS := build/checks
CHECK_BAD := tests/cases/checks
CHECK_THREADS := 3
STAGE := $(PYTHON) scripts/checks/stages.py
KIT_SIM_MODELS := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v \
	$(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v)
SRAM_MODELS := tb/macros/fakeregfile_128x64.sv tb/macros/fakeram7_128x64.sv
SLICE_RTL := $(filter-out rtl/swag%,$(RTL_FILES)) rtl/swag_slice.sv

CHECK_TARGETS := check-vt check-reset-slice check-reset-engine check-scan-slice check-scan-top \
	check-clock check-flat-timing check-reset-random
.PHONY: checks checks-bad $(CHECK_TARGETS) $(addsuffix -bad,check-vt check-reset check-scan check-clock check-flat-timing)

check-vt check-reset-slice check-reset-engine check-scan-slice check-scan-top check-clock \
	check-flat-timing check-clock-bad check-flat-timing-bad: THREADS = $(CHECK_THREADS)

# every check in turn; one that can't run fails like one that misses
checks:
	@mkdir -p $(CHECKS)
	@status=0; \
	for target in $(CHECK_TARGETS); do \
	  if $(MAKE) --no-print-directory $$target > $(CHECKS)/$$target.log 2>&1; then \
	    echo "pass  $$target"; \
	  else \
	    echo "FAIL  $$target  ($(CHECKS)/$$target.log)"; status=1; \
	  fi; \
	done; \
	exit $$status

# every check on its bad input, each of which must fail
checks-bad: check-vt-bad check-reset-bad check-scan-bad check-clock-bad check-flat-timing-bad

# kit cell models in all three flavours
$(CHECKS)/kit_cells.v: scripts/checks/kit_models.py checks.mk $(KIT_SIM_MODELS)
	mkdir -p $(CHECKS)
	$(PYTHON) scripts/checks/kit_models.py $(KIT_SIM_MODELS) --out $@

# SLVT share of the slice, the top's own cells and the engine, on each level's newest stage
check-vt:
	mkdir -p $(CHECKS)
	slice=$$($(STAGE) $(SLICE_BUILD) .def .v) && top=$$($(STAGE) $(TOP_BUILD) .def .v) && \
	$(PYTHON) scripts/checks/vt_share.py --slice $$slice --top $$top | tee $(CHECKS)/vt_share.txt

check-vt-bad:
	! $(PYTHON) scripts/checks/vt_share.py --slice $(CHECK_BAD)/vt_share_slvt_heavy.v > $(CHECKS)/vt_share_bad.txt
	grep -q '^MISS  slice .*SLVT 4 (40.0%)' $(CHECKS)/vt_share_bad.txt
	@echo "check-vt-bad: 40% SLVT fails as it must"

# unknown control outputs after a 16-cycle reset from an unknown start, in four states
reset_x = $(PYTHON) -c 'import sys; print("\n".join(sys.argv[1:]))' $(1) > $(CHECKS)/$(2)/files.f && \
	$(call SIM_BENCH,$(CHECKS)/$(2)/files.f,$(3),1) > $(CHECKS)/$(2)/run.log 2>&1; \
	code=$$?; grep -v -i warning $(CHECKS)/$(2)/run.log | tail -n 4; \
	test $$code -eq 0 && test "$$(grep -v -i warning $(CHECKS)/$(2)/run.log | grep -v '^\s*$$' | tail -n 1)" = "RESET X PASS"

check-reset-slice: $(CHECKS)/kit_cells.v
	mkdir -p $(CHECKS)/reset_x_slice
	test -f $(SLICE_BUILD)/1_synth.v || { echo "FAIL  reset: $(SLICE_BUILD)/1_synth.v is missing"; exit 1; }
	cp $(SLICE_BUILD)/1_synth.v $(CHECKS)/reset_x_slice/netlist.v
	@echo "reset: synthesized slice netlist $(SLICE_BUILD)/1_synth.v"
	@$(call reset_x,$< $(SRAM_MODELS) $(CHECKS)/reset_x_slice/netlist.v scripts/checks/reset_x_slice_tb.sv,reset_x_slice,reset_x_slice_tb)

# the engine as RTL, the top's netlist over slice RTL, and both netlists
check-reset-engine: $(CHECKS)/kit_cells.v
	mkdir -p $(CHECKS)/reset_x_engine_rtl $(CHECKS)/reset_x_engine_top $(CHECKS)/reset_x_engine_gates
	for netlist in $(TOP_BUILD)/1_synth.v $(SLICE_BUILD)/1_synth.v; do \
	  test -f $$netlist || { echo "FAIL  reset: $$netlist is missing"; exit 1; }; \
	done
	cp $(TOP_BUILD)/1_synth.v $(CHECKS)/reset_x_engine_top/top.v
	cp $(SLICE_BUILD)/1_synth.v $(CHECKS)/reset_x_engine_gates/slice.v
	@status=0; \
	echo "reset: engine RTL"; \
	$(call reset_x,$< $(SRAM_MODELS) $(RTL_FILES) scripts/checks/reset_x_engine_tb.sv,reset_x_engine_rtl,reset_x_engine_tb) || status=1; \
	echo "reset: synthesized top netlist $(TOP_BUILD)/1_synth.v over the slice RTL"; \
	$(call reset_x,$< $(SRAM_MODELS) $(SLICE_RTL) $(CHECKS)/reset_x_engine_top/top.v scripts/checks/reset_x_engine_tb.sv,reset_x_engine_top,reset_x_engine_tb) || status=1; \
	echo "reset: synthesized top netlist over the synthesized slice netlist $(SLICE_BUILD)/1_synth.v"; \
	$(call reset_x,$< $(SRAM_MODELS) $(CHECKS)/reset_x_engine_gates/slice.v $(CHECKS)/reset_x_engine_top/top.v scripts/checks/reset_x_engine_tb.sv,reset_x_engine_gates,reset_x_engine_tb) || status=1; \
	exit $$status

check-reset-bad: $(CHECKS)/kit_cells.v
	mkdir -p $(CHECKS)/reset_x_bad
	! ( $(call reset_x,$< $(SRAM_MODELS) $(CHECK_BAD)/reset_x_slice_no_reset.v scripts/checks/reset_x_slice_tb.sv,reset_x_bad,reset_x_slice_tb) )
	grep -q 'ERROR result_valid unknown' $(CHECKS)/reset_x_bad/run.log
	@echo "check-reset-bad: a valid that reset never reaches fails as it must"

# scan shift through every chain of the newest stitched netlist of each level
scan_shift = $(PYTHON) -c 'import sys; print("\n".join(sys.argv[1:]))' $(1) > $(CHECKS)/$(2)/files.f && \
	$(call SIM_BENCH,$(CHECKS)/$(2)/files.f,scan_shift_tb,1) > $(CHECKS)/$(2)/run.log 2>&1; \
	code=$$?; grep '^chain\|^SCAN' $(CHECKS)/$(2)/run.log; \
	test $$code -eq 0 && test "$$(grep -v -i warning $(CHECKS)/$(2)/run.log | grep -v '^\s*$$' | tail -n 1)" = "SCAN PASS"

check-scan-slice: $(CHECKS)/kit_cells.v
	mkdir -p $(CHECKS)/scan_slice
	database=$$($(STAGE) $(SLICE_BUILD) .odb --first 3_place) && \
	chains=$$($(STAGE) $(SLICE_BUILD) .chains --first 3_place) && \
	echo "scan: slice netlist from $$database, chains from $$chains" && \
	cp $$chains $(CHECKS)/scan_slice/chains && \
	env MACROS="$(SLICE_MACROS)" NETLIST_DB=$$database NETLIST_OUT=$(CHECKS)/scan_slice/netlist.v \
		$(call PNR_RUN,flow/common/netlist.tcl,$(CHECKS)/scan_slice/netlist.log) > /dev/null
	$(PYTHON) scripts/checks/scan_shift.py --chains $(CHECKS)/scan_slice/chains --top $(SLICE_TOP) \
		--out $(CHECKS)/scan_slice/bench.sv
	@$(call scan_shift,$< scripts/checks/scan_macro_stubs.sv $(CHECKS)/scan_slice/netlist.v $(CHECKS)/scan_slice/bench.sv,scan_slice)

# the top's chains run through the slices' chains, so the slice's netlist and chain file come along
check-scan-top: check-scan-slice
	mkdir -p $(CHECKS)/scan_top
	database=$$($(STAGE) $(TOP_BUILD) .odb --first 3_place) && \
	chains=$$($(STAGE) $(TOP_BUILD) .chains --first 3_place) && \
	echo "scan: top netlist from $$database, chains from $$chains" && \
	cp $$chains $(CHECKS)/scan_top/chains && \
	env MACROS= NETLIST_DB=$$database NETLIST_OUT=$(CHECKS)/scan_top/netlist.v \
		$(call PNR_RUN,flow/common/netlist.tcl,$(CHECKS)/scan_top/netlist.log) > /dev/null
	$(PYTHON) scripts/checks/scan_shift.py --chains $(CHECKS)/scan_top/chains \
		--block-chains $(CHECKS)/scan_slice/chains --top swag --out $(CHECKS)/scan_top/bench.sv
	@$(call scan_shift,$(CHECKS)/kit_cells.v scripts/checks/scan_macro_stubs.sv $(CHECKS)/scan_slice/netlist.v \
		$(CHECKS)/scan_top/netlist.v $(CHECKS)/scan_top/bench.sv,scan_top)

check-scan-bad: $(CHECKS)/kit_cells.v
	mkdir -p $(CHECKS)/scan_bad
	$(PYTHON) scripts/checks/scan_shift.py --chains $(CHECK_BAD)/scan_cut_link.chains --top swag_slice \
		--out $(CHECKS)/scan_bad/bench.sv
	! ( $(call scan_shift,$< $(CHECK_BAD)/scan_cut_link.v $(CHECKS)/scan_bad/bench.sv,scan_bad) )
	grep -q '^chain 2: .* [1-9][0-9]* flipped' $(CHECKS)/scan_bad/run.log
	@echo "check-scan-bad: the cut link of chain 2 fails as it must"

# flat inputs: both levels routed and extracted, and their netlists written from the final databases
FLAT := $(CHECKS)/flat
flat_inputs = \
	for level in $(SLICE_BUILD) $(TOP_BUILD); do \
	  for suffix in .odb .spef; do \
	    $(STAGE) $$level $$suffix --first 6_final > /dev/null 2>&1 || \
	      { echo "FAIL  flat: no current $$level/6_final$$suffix, so that level is not routed and extracted"; exit 1; }; \
	  done; \
	done && \
	mkdir -p $(FLAT) && \
	env MACROS="$(SLICE_MACROS)" NETLIST_DB=$(SLICE_BUILD)/6_final.odb NETLIST_OUT=$(FLAT)/slice.v \
		$(call PNR_RUN,flow/common/netlist.tcl,$(FLAT)/slice_netlist.log) > /dev/null && \
	env MACROS= NETLIST_DB=$(TOP_BUILD)/6_final.odb NETLIST_OUT=$(FLAT)/top.v \
		$(call PNR_RUN,flow/common/netlist.tcl,$(FLAT)/top_netlist.log) > /dev/null
FLAT_ENV := FLAT_TOP_NETLIST=$(FLAT)/top.v FLAT_SLICE_NETLIST=$(FLAT)/slice.v \
	FLAT_TOP_SPEF=$(TOP_BUILD)/6_final.spef FLAT_SLICE_SPEF=$(SLICE_BUILD)/6_final.spef

# clock insertion and skew at SS and FF: flat from the top's clk port once both levels are routed,
# until then the slice from its own clk pin and the top's placed database
CLOCK := $(CHECKS)/clock
check-clock:
	mkdir -p $(CLOCK)
	@if ( $(flat_inputs) ) > $(CLOCK)/flat_inputs.log 2>&1; then \
	  echo "clock: flat, from $(FLAT)/top.v and $(FLAT)/slice.v with both levels' 6_final.spef"; \
	  for corner in SS FF; do \
	    env $(FLAT_ENV) FLAT_SDC=constraints/swag_func.sdc CORNER=$$corner CLOCK_VIEW=flat CLOCK_OUT=$(CLOCK)/flat_$$corner.tsv \
	      $(call PNR_RUN,scripts/checks/clock_insertion.tcl,$(CLOCK)/flat_$$corner.log) > /dev/null || exit 1; \
	  done; \
	  $(PYTHON) scripts/checks/clock_tree.py --flat '$(CLOCK)/flat_{corner}.tsv' | tee $(CLOCK)/result.txt; \
	  exit $${PIPESTATUS[0]}; \
	fi; \
	echo "clock: not flat yet: $$(grep FAIL $(CLOCK)/flat_inputs.log | head -n 1 | sed 's/^FAIL  flat: //')"; \
	slice=$$($(STAGE) $(SLICE_BUILD) .odb --first 3_place) && top=$$($(STAGE) $(TOP_BUILD) .odb --first 3_place) || exit 1; \
	slice_spef=$$($(STAGE) $(SLICE_BUILD) .spef --first 6_final 2>/dev/null); \
	top_spef=$$($(STAGE) $(TOP_BUILD) .spef --first 6_final 2>/dev/null); \
	for corner in SS FF; do \
	  env MACROS="$(SLICE_MACROS)" CORNER=$$corner CLOCK_VIEW=level CLOCK_DB=$$slice CLOCK_SDC=$(SLICE_SDC) \
	    CLOCK_BLOCK_LEFS= CLOCK_BLOCK_LIBS= CLOCK_SPEF=$$slice_spef CLOCK_OUT=$(CLOCK)/slice_$$corner.tsv \
	    $(call PNR_RUN,scripts/checks/clock_insertion.tcl,$(CLOCK)/slice_$$corner.log) > /dev/null || exit 1; \
	  env MACROS= CORNER=$$corner CLOCK_VIEW=level CLOCK_DB=$$top CLOCK_SDC=constraints/swag_func.sdc \
	    CLOCK_BLOCK_LEFS=$(TOP_SLICE_LEF) CLOCK_BLOCK_LIBS=$(TOP_SLICE_VIEWS)/swag_slice_$$corner.lib \
	    CLOCK_SPEF=$$top_spef CLOCK_OUT=$(CLOCK)/top_$$corner.tsv \
	    $(call PNR_RUN,scripts/checks/clock_insertion.tcl,$(CLOCK)/top_$$corner.log) > /dev/null || exit 1; \
	done; \
	$(PYTHON) scripts/checks/clock_tree.py --slice '$(CLOCK)/slice_{corner}.tsv' --slice-stage $$(basename $$slice .odb) \
	  --top '$(CLOCK)/top_{corner}.tsv' --top-stage $$(basename $$top .odb) | tee $(CLOCK)/result.txt; \
	exit $${PIPESTATUS[0]}

check-clock-bad:
	! $(PYTHON) scripts/checks/clock_tree.py --corners SS --flat $(CHECK_BAD)/clock_sinks_late_{corner}.tsv \
		> $(CHECKS)/clock_bad.txt
	grep -q '^MISS  SS .* insertion 641.0 ps' $(CHECKS)/clock_bad.txt
	grep -q '^MISS  SS .* skew 122.5 ps' $(CHECKS)/clock_bad.txt
	@echo "check-clock-bad: a flop 641 ps from the clk port fails as it must"

# setup and hold of the flat engine in both modes at SS and FF; it needs both levels routed
check-flat-timing:
	@$(flat_inputs)
	for mode in func shift; do \
	  for corner in SS FF; do \
	    env $(FLAT_ENV) FLAT_SDC=constraints/swag_$$mode.sdc FLAT_MODE=$$mode CORNER=$$corner \
	      FLAT_OUT=$(FLAT)/$${mode}_$$corner.txt \
	      $(call PNR_RUN,scripts/checks/flat_timing.tcl,$(FLAT)/$${mode}_$$corner.log) > /dev/null || exit 1; \
	  done; \
	done
	$(PYTHON) scripts/checks/flat_report.py $(FLAT) | tee $(FLAT)/result.txt

check-flat-timing-bad:
	! $(PYTHON) scripts/checks/flat_report.py $(CHECK_BAD)/flat_hold_miss > $(CHECKS)/flat_bad.txt
	grep -q '^MISS  func   FF  hold   worst      -3.2 ps' $(CHECKS)/flat_bad.txt
	! $(PYTHON) scripts/checks/flat_report.py $(CHECK_BAD)/missing > $(CHECKS)/flat_missing.txt
	grep -q 'func_SS.txt is missing' $(CHECKS)/flat_missing.txt
	! $(PYTHON) scripts/checks/flat_report.py $(CHECK_BAD)/flat_unannotated > $(CHECKS)/flat_unannotated.txt
	grep -q 'func_SS.txt: 3 drivers with loads have no or partial parasitics' $(CHECKS)/flat_unannotated.txt
	@echo "check-flat-timing-bad: a hold miss, a missing result and loaded drivers without parasitics fail as they must"

# reset from random start states: each bench's reset runs with every register of its design
# started at random, at the reset's minimum length of 16 cycles: the slice alone, and the whole
# engine, whose slices' assertions wait for the reset that the top's reset tree brings them.
RANDOM_SEEDS := 1 2 3 4
RESET_SLICE_DESIGN ?= designs/swag_slice.json
RESET_ENGINE_DESIGN ?= design.json
check-reset-random:
	@mkdir -p $(CHECKS)/reset_random
	@status=0; \
	for level in slice engine; do \
	  if [ $$level = slice ]; then design=$(RESET_SLICE_DESIGN); module=swag_slice; \
	  else design=$(RESET_ENGINE_DESIGN); module=swag; fi; \
	  list=$(CHECKS)/reset_random/$$level.f; \
	  echo $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v > $$list; \
	  $(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(d["files"] + d["bench"]["files"]))' $$design >> $$list; \
	  top=$$($(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' $$design); \
	  $(PYTHON) -c 'import json, sys; print("\n".join(a for a in json.load(open(sys.argv[1]))["bench"]["plusargs"] if "test=reset" in a))' $$design > $(CHECKS)/reset_random/$$level.runs; \
	  test -s $(CHECKS)/reset_random/$$level.runs || { echo "FAIL  $$level: the bench has no reset run"; status=1; continue; }; \
	  while read -r args; do \
	    for seed in $(RANDOM_SEEDS); do \
	      log=$(CHECKS)/reset_random/$$level.$$seed.$$(echo "$$args" | tr -c 'a-z0-9' '_').log; \
	      timeout 900 $(call SIM_BENCH_RANDOM,$$list,$$top,$$seed,$$module) $$args +period_ns=1.176 > $$log 2>&1; \
	      code=$$?; last=$$(grep -v '^\s*$$' $$log | tail -n 1); \
	      if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then echo "pass  $$level  seed $$seed  $$args"; \
	      else echo "FAIL  $$level  seed $$seed  $$args  (exit $$code: $$last)"; status=1; fi; \
	    done; \
	  done < $(CHECKS)/reset_random/$$level.runs; \
	done; \
	exit $$status
