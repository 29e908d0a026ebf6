# port traces of the engine and its slices
TRACE := build/trace
TRACE_FROZEN ?= ef5b8f5
TRACE_TOP_DB ?= $(TOP_BUILD)/6_final.odb
TRACE_SLICE_DB ?= $(SLICE_BUILD)/6_final.odb
TRACE_RUN := +test=workload +period_ns=1.176
TRACE_MONITOR := tb/trace/port_trace_pkg.sv tb/trace/swag_port_trace.sv tb/trace/swag_slice_port_trace.sv \
	tb/trace/trace_bind.sv
TRACE_BENCH := $(SRAM_MODELS) $(TRACE_MONITOR) tb/swag_tb.sv
TRACE_COMPARE := $(PYTHON) scripts/trace/compare_traces.py

# The netlists carry the scan chains, which in functional mode still shift the flops' values
# through the slices' scan inputs and every scan output, so those ports are left out there.
TRACE_SCAN_PORTS := --skip '*.scan_out' --skip '*.u_slice.scan_in'

.PHONY: trace-compare trace-compare-bad trace-netlists FORCE

$(TRACE)/%: THREADS = 3

$(TRACE)/kit_cells.v: scripts/checks/kit_models.py $(KIT_SIM_MODELS)
	mkdir -p $(TRACE)
	$(PYTHON) scripts/checks/kit_models.py $(KIT_SIM_MODELS) --out $@

# The slice RTL frozen at the start of closure, taken from the repository's history, inside the
# current top. The top is the same in all three runs, so while the traces agree every slice sees
# the same inputs in each of them.
TRACE_SLICE_RTL := rtl/clock_gate.sv rtl/sram_2p_128x64.sv rtl/sram_1p_128x64.sv \
	$(filter rtl/slice_%.sv,$(RTL_FILES)) rtl/swag_slice.sv

$(TRACE)/frozen/files.f: FORCE
	rm -rf $(TRACE)/frozen/rtl
	mkdir -p $(TRACE)/frozen
	git archive $(TRACE_FROZEN) $(TRACE_SLICE_RTL) | tar -x -C $(TRACE)/frozen
	{ printf '$(TRACE)/frozen/%s\n' $(TRACE_SLICE_RTL); printf '%s\n' $(filter-out $(TRACE_SLICE_RTL),$(RTL_FILES)); } > $@

$(TRACE)/rtl/files.f: FORCE
	mkdir -p $(TRACE)/rtl
	printf '%s\n' $(RTL_FILES) > $@

# netlists written from the routed databases, the top without the slice inside it
$(TRACE)/netlist/slice.stamp: FORCE
	@$(STAMP) $@ $(TRACE_SLICE_DB) flow/common/netlist.tcl

$(TRACE)/netlist/top.stamp: FORCE
	@$(STAMP) $@ $(TRACE_TOP_DB) flow/common/netlist.tcl

$(TRACE)/netlist/slice.v: $(TRACE)/netlist/slice.stamp
	env MACROS="$(SLICE_MACROS)" NETLIST_DB=$(TRACE_SLICE_DB) NETLIST_OUT=$@ \
		$(call PNR_RUN,flow/common/netlist.tcl,$(TRACE)/netlist/slice.log) > /dev/null

$(TRACE)/netlist/top.v: $(TRACE)/netlist/top.stamp
	env MACROS= NETLIST_DB=$(TRACE_TOP_DB) NETLIST_OUT=$@ \
		$(call PNR_RUN,flow/common/netlist.tcl,$(TRACE)/netlist/top.log) > /dev/null

$(TRACE)/netlist/files.f: $(TRACE)/netlist/slice.v $(TRACE)/netlist/top.v
	printf '%s\n' $^ > $@

trace-netlists: $(TRACE)/netlist/files.f

# one workload run of the engine bench with the port monitors bound in; the run must end
# with its own verdict, which is kept beside the trace
$(TRACE)/%/ports.trace: $(TRACE)/%/files.f $(TRACE)/kit_cells.v $(TRACE_BENCH)
	rm -f $@ $(@D)/bench.txt
	{ echo $(TRACE)/kit_cells.v; cat $<; printf '%s\n' $(TRACE_BENCH); } > $(@D)/bench.f
	start=$$(date +%s); \
	$(call SIM_BENCH,$(@D)/bench.f,swag_tb,1) $(TRACE_RUN) +trace=$@ > $(@D)/run.log 2>&1; \
	code=$$?; echo "$$(( $$(date +%s) - start )) s" > $(@D)/run.time; \
	last=$$(grep -v -i warning $(@D)/run.log | grep -v '^\s*$$' | tail -n 1); \
	echo "$(@D): exit $$code, $$last, $$(cat $(@D)/run.time)" | tee $(@D)/bench.txt; \
	test $$code -eq 0 && test -s $@

# the routed netlists and the current RTL, each against the frozen RTL; both comparisons run
trace-compare: $(TRACE)/frozen/ports.trace $(TRACE)/netlist/ports.trace $(TRACE)/rtl/ports.trace
	@status=0; \
	echo "netlists $(TRACE_TOP_DB) and $(TRACE_SLICE_DB) against the slice RTL at $(TRACE_FROZEN)"; \
	$(TRACE_COMPARE) $(TRACE_SCAN_PORTS) $(TRACE)/frozen/ports.trace $(TRACE)/netlist/ports.trace \
		| tee $(TRACE)/netlist/compare.txt; test $${PIPESTATUS[0]} -eq 0 || status=1; \
	echo "current RTL against the slice RTL at $(TRACE_FROZEN)"; \
	$(TRACE_COMPARE) $(TRACE)/frozen/ports.trace $(TRACE)/rtl/ports.trace \
		| tee $(TRACE)/rtl/compare.txt; test $${PIPESTATUS[0]} -eq 0 || status=1; \
	for run in frozen netlist rtl; do \
	  grep -q 'BENCH PASS' $(TRACE)/$$run/bench.txt || { echo "FAIL  the $$run bench run: $$(cat $(TRACE)/$$run/bench.txt)"; status=1; }; \
	done; \
	exit $$status

# The check on bad inputs: the first record of slice 5 taken a cycle later must fail at the
# cycle that it left, a slice netlist with the output buffer of one result bit made an inverter
# (bit 98) must fail on that bit, and a trace whose run did not finish must fail as unreadable.
TRACE_BAD := $(TRACE)/bad
TRACE_BAD_GATE ?= output2760
TRACE_BAD_CELL ?= INVx3_ASAP7_75t_SL

$(TRACE_BAD)/gate/files.f: $(TRACE)/netlist/slice.v $(TRACE)/netlist/top.v scripts/trace/alter_gate.py
	mkdir -p $(@D)
	$(PYTHON) scripts/trace/alter_gate.py $< $(@D)/slice.v --instance $(TRACE_BAD_GATE) --cell $(TRACE_BAD_CELL) \
		| tee $(@D)/altered.txt
	printf '%s\n' $(@D)/slice.v $(TRACE)/netlist/top.v > $@

trace-compare-bad: $(TRACE)/frozen/ports.trace $(TRACE_BAD)/gate/ports.trace
	$(PYTHON) scripts/trace/move_transfer.py $< $(TRACE_BAD)/moved.trace \
		--handshake 'dut.g_slice[5].u_slice.result' --index 0 | tee $(TRACE_BAD)/moved.txt
	! $(TRACE_COMPARE) $< $(TRACE_BAD)/moved.trace > $(TRACE_BAD)/moved_compare.txt
	cat $(TRACE_BAD)/moved_compare.txt
	cycle=$$(sed -n 's/^moved .* from cycle \([0-9]*\) to .*/\1/p' $(TRACE_BAD)/moved.txt) && test -n "$$cycle" && \
	grep -q "^TRACE DIFF cycle $$cycle port dut.g_slice\[5\].u_slice.result_valid: 1 in $<, 0 in " \
		$(TRACE_BAD)/moved_compare.txt
	! $(TRACE_COMPARE) $(TRACE_SCAN_PORTS) $< $(TRACE_BAD)/gate/ports.trace > $(TRACE_BAD)/gate_compare.txt
	cat $(TRACE_BAD)/gate_compare.txt
	grep -q '^TRACE DIFF cycle [0-9]* port dut.g_slice\[[0-7]\].u_slice.result_data: 0\{32\} in $<, 0\{7\}40\{24\} in ' \
		$(TRACE_BAD)/gate_compare.txt
	! $(TRACE_COMPARE) $< tests/cases/trace/unfinished.trace > $(TRACE_BAD)/unfinished_compare.txt
	cat $(TRACE_BAD)/unfinished_compare.txt
	grep -q '^TRACE ERROR tests/cases/trace/unfinished.trace: no end line' $(TRACE_BAD)/unfinished_compare.txt
	@echo "trace-compare-bad: a moved record, an altered gate and an unfinished trace fail as they must"
