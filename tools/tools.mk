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
