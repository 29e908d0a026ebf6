# tools and their options

SYNTH := gatesyn
PNR := laypnr
EQCHECK := eqcheck
SIM := poppy

THREADS ?= 8

SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = $(SYNTH) --run-record $(1).run.json $(SYNTH_SCRIPT)
SYNTH_CLOCK_GATE := ICGx2_ASAP7_75t_R
SYNTH_CLOCK_GATE_MIN_BITS := 8

PNR_RUN = $(PNR) -exit -no_init -no_splash -threads $(THREADS) -log $(2) $(1)
SYNTH_SETTINGS = CLOCK_GATE=$(SYNTH_CLOCK_GATE) CLOCK_GATE_MIN_BITS=$(SYNTH_CLOCK_GATE_MIN_BITS) SYNTH_THREADS=$(THREADS)

# a testbench run in four states: file list, top, seed; the simulator takes every core unless told
SIM_THREADS ?= 4
SIM_BENCH = $(SIM) sim -f $(1) --top $(2) --seed $(3) --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)
# the same run with every register of module $(4) started from a random two-state value
SIM_BENCH_RANDOM = $(SIM_BENCH) --two-state=random:$(3) --two-state-module $(4)

# Equivalence of a netlist with the RTL in functional mode: $(call EQ_RUN,folder,top,libraries,sources).
# The folder holds in/netlist.v and in/hints already, and must be no link: the checker refuses paths
# through one. Only exit 0 passes.
EQ_RUN = $(SYNTH) ref --top $(2) $(addprefix --lib ,$(3)) --remove-port scan_out \
		-o $(1)/in/ref.v --findings $(1)/in/ref.findings $(4) \
	&& sed -e 's|@TOP@|$(2)|' -e 's|@THREADS@|$(THREADS)|' \
		-e "s|@LIBERTY@|$(subst $(eval) ,$(comma) ,$(foreach lib,$(3),'$(lib)'))|" tools/eq_job.yaml > $(1)/job.yaml \
	&& cd $(1) && $(EQCHECK) --config job.yaml
comma := ,

# the layout tool's own steps of the ECO on the routed slice
ECO_HOOKS := tools/eco_layout.tcl
