include tools/tools.mk
include flow/slice/config.mk
include flow/release.mk
include flow/top.mk
include tests/cases.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := place
.PHONY: synth floorplan place cts grt route final picture-slice views-slice ir-slice eq-slice early-slice \
	signoff-slice ci-slice FORCE

export FLOW_HOME ?= /opt/orfs/flow
STAMP := python3 flow/common/stamp.py
IMAGER := openroad
RTL_FILES := $(shell sed -e 's/#.*//' rtl/files.f)

NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLOW_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(NLDM)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))

SLICE_BUILD := build/swag_slice
SLICE_EQ := $(shell mkdir -p build && readlink -f build)/eq_slice
FLOORPLAN_TCL := flow/slice/floorplan.tcl flow/common/platform.tcl flow/common/checks.tcl flow/common/scan.tcl
PLACE_TCL := flow/slice/place.tcl flow/common/platform.tcl flow/common/checks.tcl flow/common/scan.tcl flow/common/reports.tcl
CTS_TCL := flow/slice/cts.tcl flow/common/platform.tcl flow/common/checks.tcl flow/common/clock.tcl flow/common/reports.tcl
GRT_TCL := flow/slice/grt.tcl flow/common/platform.tcl flow/common/checks.tcl flow/common/clock.tcl flow/common/reports.tcl
ROUTE_TCL := flow/slice/route.tcl flow/common/platform.tcl flow/common/checks.tcl
FINISH_TCL := flow/slice/finish.tcl flow/common/platform.tcl flow/common/checks.tcl flow/common/clock.tcl flow/common/reports.tcl

SLICE_ENV := TOP=$(SLICE_TOP) BUILD=$(SLICE_BUILD) SDC=$(SLICE_SDC) MACROS="$(SLICE_MACROS)" \
	DONT_USE="$(DONT_USE)" SIGNAL_LAYERS=$(SIGNAL_LAYERS) CLOCK_LAYERS=$(CLOCK_LAYERS)
SLICE_FLOORPLAN_ENV := CORE_UTILIZATION=$(CORE_UTILIZATION) PLACE_GROWTH=$(PLACE_GROWTH) \
	CORE_MARGIN=$(CORE_MARGIN) MACRO_HALO=$(MACRO_HALO) PIN_CHANNEL=$(PIN_CHANNEL) \
	TAP_DISTANCE=$(TAP_DISTANCE) MACRO_STRAP_PITCH=$(MACRO_STRAP_PITCH)
SLICE_PLACE_ENV := PLACE_DENSITY=$(PLACE_DENSITY) SETUP_MARGIN=$(SETUP_MARGIN) \
	SCAN_CHAINS=$(SCAN_CHAINS) SCAN_COLUMNS=$(SCAN_COLUMNS)
SLICE_CTS_ENV := CORNERS="$(CTS_CORNERS)" CTS_BUFFER=$(CTS_BUFFER) CTS_MAX_SKEW=$(CTS_MAX_SKEW) \
	CTS_MAX_SLEW=$(CTS_MAX_SLEW) CTS_CLUSTER_SIZE=$(CTS_CLUSTER_SIZE) CTS_CLUSTER_DIAMETER=$(CTS_CLUSTER_DIAMETER) \
	SETUP_MARGIN=$(SETUP_MARGIN) HOLD_MARGIN=$(HOLD_MARGIN)
SLICE_ROUTE_ENV := CORNERS="$(CTS_CORNERS)" SETUP_MARGIN=$(SETUP_MARGIN) HOLD_MARGIN=$(HOLD_MARGIN) \
	ROUTE_TOP_LAYER=$(ROUTE_TOP_LAYER) FILL_CELLS="$(FILL_CELLS)"

synth: $(SLICE_BUILD)/1_synth.v
floorplan: $(SLICE_BUILD)/2_floorplan.odb
place: $(SLICE_BUILD)/3_place.odb
cts: $(SLICE_BUILD)/4_cts.odb
grt: $(SLICE_BUILD)/5_1_grt.odb
route: $(SLICE_BUILD)/5_route.odb
final: $(SLICE_BUILD)/6_final.gds

# synthesis
$(SLICE_BUILD)/1_synth.stamp: FORCE
	@$(STAMP) $@ rtl/files.f $(RTL_FILES) $(SLICE_SDC) $(SYNTH_SCRIPT) tools/tools.mk \
		$(SLICE_ENV) $(SYNTH_SETTINGS)

$(SLICE_BUILD)/1_synth.v: $(SLICE_BUILD)/1_synth.stamp
	@mkdir -p $(SLICE_BUILD)/logs
	rm -rf $(SLICE_BUILD)/synth_stages $(SLICE_BUILD)/synth_hints
	env $(SLICE_ENV) $(SYNTH_SETTINGS) RTL_FILES="$(RTL_FILES)" SYNTH_OUT=$@ \
		SYNTH_STAGES=$(SLICE_BUILD)/synth_stages SYNTH_HINTS=$(SLICE_BUILD)/synth_hints \
		$(call SYNTH_RUN,$@) 2>&1 | tee $(SLICE_BUILD)/logs/1_synth.log

# floorplan: outline, macros, pins, keep-outs, taps, power grid, scan swap
$(SLICE_BUILD)/2_floorplan.stamp: FORCE $(SLICE_BUILD)/1_synth.v
	@$(STAMP) $@ $(SLICE_BUILD)/1_synth.v $(FLOORPLAN_TCL) $(SLICE_SDC) \
		$(SLICE_ENV) $(SLICE_FLOORPLAN_ENV)

$(SLICE_BUILD)/2_floorplan.odb: $(SLICE_BUILD)/2_floorplan.stamp
	env $(SLICE_ENV) $(SLICE_FLOORPLAN_ENV) STAGE=2_floorplan \
		$(call PNR_RUN,flow/slice/floorplan.tcl,$(SLICE_BUILD)/logs/2_floorplan.log)
	$(call draw,$(SLICE_BUILD)/2_floorplan)

# placement: global placement, scan chains, repair, detailed placement
$(SLICE_BUILD)/3_place.stamp: FORCE $(SLICE_BUILD)/2_floorplan.odb
	@$(STAMP) $@ $(SLICE_BUILD)/2_floorplan.odb $(PLACE_TCL) $(SLICE_SDC) \
		$(SLICE_ENV) $(SLICE_PLACE_ENV)

$(SLICE_BUILD)/3_place.odb: $(SLICE_BUILD)/3_place.stamp
	env $(SLICE_ENV) $(SLICE_PLACE_ENV) STAGE=3_place \
		$(call PNR_RUN,flow/slice/place.tcl,$(SLICE_BUILD)/logs/3_place.log)
	$(call draw,$(SLICE_BUILD)/3_place)

# clock tree: macro clocks on the register tree, both corners repaired
$(SLICE_BUILD)/4_cts.stamp: FORCE $(SLICE_BUILD)/3_place.odb
	@$(STAMP) $@ $(SLICE_BUILD)/3_place.odb $(CTS_TCL) $(SLICE_SDC) $(SLICE_ENV) $(SLICE_CTS_ENV)

$(SLICE_BUILD)/4_cts.odb: $(SLICE_BUILD)/4_cts.stamp
	env $(SLICE_ENV) $(SLICE_CTS_ENV) STAGE=4_cts \
		$(call PNR_RUN,flow/slice/cts.tcl,$(SLICE_BUILD)/logs/4_cts.log)

# global route and repair on its wires
$(SLICE_BUILD)/5_1_grt.stamp: FORCE $(SLICE_BUILD)/4_cts.odb
	@$(STAMP) $@ $(SLICE_BUILD)/4_cts.odb $(GRT_TCL) $(SLICE_SDC) $(SLICE_ENV) $(SLICE_ROUTE_ENV)

$(SLICE_BUILD)/5_1_grt.odb: $(SLICE_BUILD)/5_1_grt.stamp
	env $(SLICE_ENV) $(SLICE_ROUTE_ENV) STAGE=5_1_grt \
		$(call PNR_RUN,flow/slice/grt.tcl,$(SLICE_BUILD)/logs/5_1_grt.log)

# detailed route
$(SLICE_BUILD)/5_route.stamp: FORCE $(SLICE_BUILD)/5_1_grt.odb
	@$(STAMP) $@ $(SLICE_BUILD)/5_1_grt.odb $(ROUTE_TCL) $(SLICE_SDC) $(SLICE_ENV) $(SLICE_ROUTE_ENV)

$(SLICE_BUILD)/5_route.odb: $(SLICE_BUILD)/5_route.stamp
	env $(SLICE_ENV) $(SLICE_ROUTE_ENV) STAGE=5_route \
		$(call PNR_RUN,flow/slice/route.tcl,$(SLICE_BUILD)/logs/5_route.log)

# fill, the final database and DEF, and timing on extracted wires
$(SLICE_BUILD)/6_final.stamp: FORCE $(SLICE_BUILD)/5_route.odb
	@$(STAMP) $@ $(SLICE_BUILD)/5_route.odb $(FINISH_TCL) $(SLICE_SDC) $(SLICE_ENV) $(SLICE_ROUTE_ENV)

$(SLICE_BUILD)/6_final.odb $(SLICE_BUILD)/6_final.def &: $(SLICE_BUILD)/6_final.stamp
	env $(SLICE_ENV) $(SLICE_ROUTE_ENV) STAGE=6_final \
		$(call PNR_RUN,flow/slice/finish.tcl,$(SLICE_BUILD)/logs/6_final.log)
	$(call draw,$(SLICE_BUILD)/6_final)

# GDS: the DEF with the cells' layouts merged in; the fake macros have no layout and stay empty
PLATFORM := $(FLOW_HOME)/platforms/asap7
SLICE_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,$(SLICE_MACROS),$(PLATFORM)/lef/$(macro).lef)
CELL_GDS := $(foreach vt,L R SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
$(SLICE_BUILD)/6_final_gds.stamp: FORCE $(SLICE_BUILD)/6_final.def
	@$(STAMP) $@ $(SLICE_BUILD)/6_final.def $(SLICE_LEFS) $(CELL_GDS) flow/common/stream_gds.py

$(SLICE_BUILD)/6_final.gds: $(SLICE_BUILD)/6_final_gds.stamp
	$(call stream_gds,$(SLICE_BUILD)/6_final.def,$(SLICE_LEFS),,$(SLICE_BUILD)/logs/6_final_gds.log)

# the GDS of a level: DEF, LEF files, the blocks' GDS, log
stream_gds = klayout -zz -rd def_file=$(1) -rd out=$@ -rd tech=$(PLATFORM)/KLayout/asap7.lyt \
		-rd lefs="$(2)" -rd blocks="$(3)" -rd layouts="$(CELL_GDS)" -rd allow_empty='fake(ram|regfile).*' \
		-r flow/common/stream_gds.py > $(4) 2>&1 || { tail -5 $(4); exit 1; }; \
	tail -1 $(4)

# the placed slice for the documents, from the stage's own picture
picture-slice: doc/images/swag_slice_placed.png
doc/images/swag_slice_placed.png: $(SLICE_BUILD)/3_place.odb
	convert $(SLICE_BUILD)/3_place.png -resize 480x480 -colors 64 -define png:exclude-chunks=date,time,bKGD \
		-set comment "made by make picture-slice from the placed slice" $@

picture-slice: doc/images/swag_slice_routed.png
doc/images/swag_slice_routed.png: $(SLICE_BUILD)/6_final.odb
	convert $(SLICE_BUILD)/6_final.png -resize 480x480 -colors 64 -define png:exclude-chunks=date,time,bKGD \
		-set comment "made by make picture-slice from the routed slice" $@

# picture of a stage from its DEF
draw = env MACROS="$(SLICE_MACROS)" IMAGE_DEF=$(1).def IMAGE_PNG=$(1).png IMAGE_WIDTH=1000 \
	QT_QPA_PLATFORM=offscreen $(IMAGER) -no_init -no_splash -exit flow/common/image.tcl > $(1).image.log 2>&1

# the slice as a block for the top: abstract and one timing view per corner of the routed slice,
# each corner in a session of its own
SLICE_VIEWS := $(SLICE_BUILD)/$(SLICE_TOP).lef $(foreach corner,SS TT FF,$(SLICE_BUILD)/$(SLICE_TOP)_$(corner).lib)
views-slice: $(SLICE_VIEWS)
# CI builds the top on views of the placed slice, since it does not route
SLICE_VIEW_STAGE ?= 6_final
$(SLICE_BUILD)/views.stamp: FORCE $(SLICE_BUILD)/$(SLICE_VIEW_STAGE).odb
	@$(STAMP) $@ $(SLICE_BUILD)/$(SLICE_VIEW_STAGE).odb flow/slice/views.tcl flow/common/platform.tcl $(SLICE_SDC) \
		$(SLICE_ENV) VIEW_STAGE=$(SLICE_VIEW_STAGE)

$(SLICE_VIEWS) &: $(SLICE_BUILD)/views.stamp
	for corner in SS TT FF; do \
		env $(SLICE_ENV) CORNER=$$corner VIEW_STAGE=$(SLICE_VIEW_STAGE) \
			$(call PNR_RUN,flow/slice/views.tcl,$(SLICE_BUILD)/logs/views_$$corner.log) || exit 1; \
	done

# estimate of the grid's static drop on the placed slice
ir-slice: $(SLICE_BUILD)/3_place.odb
	env $(SLICE_ENV) CORNER=TT MACRO_POWER=$(MACRO_POWER) IR_LIMIT_PCT=$(IR_LIMIT_PCT) \
		$(call PNR_RUN,flow/slice/ir.tcl,$(SLICE_BUILD)/logs/3_place_ir.log)

# equivalence of the placed netlist with the RTL, scan held off
eq-slice: $(SLICE_BUILD)/3_place.odb
	rm -rf $(SLICE_EQ)
	mkdir -p $(SLICE_EQ)/in
	env MACROS="$(SLICE_MACROS)" NETLIST_DB=$(SLICE_BUILD)/3_place.odb NETLIST_OUT=$(SLICE_BUILD)/3_place.v \
		NETLIST_NO_SCAN=$(SLICE_EQ)/in/netlist.v $(call PNR_RUN,flow/common/netlist.tcl,$(SLICE_EQ)/netlist.log)
	cp -r $(SLICE_BUILD)/synth_hints $(SLICE_EQ)/in/hints
	$(call EQ_RUN,$(SLICE_EQ),$(SLICE_TOP),$(SLOW_LIBS) $(foreach macro,$(SLICE_MACROS),$(NLDM)/$(macro).lib),$(RTL_FILES)) \
		> $(SLICE_EQ)/run.log 2>&1 || { tail -5 $(SLICE_EQ)/run.log; exit 1; }
	tail -1 $(SLICE_EQ)/run.log

# sign-off's early checks on the placed slice: constraints, exceptions and taps
early-slice: $(SLICE_BUILD)/3_place.odb
	signoff run signoff/swag_slice.toml --early $(SLICE_BUILD)/3_place.def --out $(SLICE_BUILD)/early

ci-slice: synth floorplan place early-slice eq-slice

# the whole sign-off run of the routed slice, every group, mode and corner; SIGNOFF_FLAGS=--record
# renews runs/signoff.csv, and SLICE_SIGNOFF_FLAGS or TOP_SIGNOFF_FLAGS does so for one level
SIGNOFF_FLAGS ?=
SLICE_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
TOP_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
SIGNOFF_THREADS ?= 10
signoff-slice: $(SLICE_BUILD)/6_final.gds $(SLICE_BUILD)/1_synth.v
	signoff run signoff/swag_slice.toml -j $(SIGNOFF_THREADS) --out $(SLICE_BUILD)/signoff $(SLICE_SIGNOFF_FLAGS)

# hand-off views of both revisions at both levels: GDS, LEF, Liberty and SPEF per corner, final
# netlist and the constraints of each mode
HANDOFF := build/handoff

# each mode's constraints of a level, written by the timer: level, build folder, settings, output folder
handoff_sdc = for mode in func shift; do \
		env $(3) NETLIST_DB=$(2)/6_final.odb SDC=constraints/$(1)_$$mode.sdc SDC_OUT=$(4)/$(1)_$$mode.sdc \
			$(call PNR_RUN,flow/common/handoff_sdc.tcl,$(4)/sdc_$$mode.log) > /dev/null || exit 1; \
	done
.PHONY: handoff handoff-slice handoff-top
handoff: handoff-slice handoff-top

# the ECO's own files come in as prerequisites from its rules in eco/top.mk
handoff-slice: $(SLICE_VIEWS) $(SLICE_BUILD)/6_final.gds
	rm -rf $(HANDOFF)/base/swag_slice $(HANDOFF)/eco/swag_slice
	mkdir -p $(HANDOFF)/base/swag_slice $(HANDOFF)/eco/swag_slice

	env MACROS="$(SLICE_MACROS)" NETLIST_DB=$(SLICE_BUILD)/6_final.odb NETLIST_OUT=$(HANDOFF)/base/swag_slice/swag_slice.v \
		$(call PNR_RUN,flow/common/netlist.tcl,$(HANDOFF)/base/swag_slice/netlist.log)
	cp $(SLICE_BUILD)/6_final.gds $(HANDOFF)/base/swag_slice/swag_slice.gds
	cp $(SLICE_VIEWS) $(HANDOFF)/base/swag_slice/
	env MACROS="$(SLICE_MACROS)" SLICE_LEF= NETLIST_DB=$(SLICE_BUILD)/6_final.odb SPEF_OUT=$(HANDOFF)/base/swag_slice/swag_slice \
		$(call PNR_RUN,flow/common/handoff_spef.tcl,$(HANDOFF)/base/swag_slice/spef.log) > /dev/null
	$(call handoff_sdc,swag_slice,$(SLICE_BUILD),MACROS="$(SLICE_MACROS)" SLICE_LEF= SLICE_LIB=,$(HANDOFF)/base/swag_slice)

	env MACROS="$(SLICE_MACROS)" NETLIST_DB=$(ECO_TOP_SLICE_VIEWS)/6_final.odb NETLIST_OUT=$(HANDOFF)/eco/swag_slice/swag_slice.v \
		$(call PNR_RUN,flow/common/netlist.tcl,$(HANDOFF)/eco/swag_slice/netlist.log)
	cp $(ECO_TOP_SLICE_GDS) $(HANDOFF)/eco/swag_slice/swag_slice.gds
	cp $(ECO_TOP_SLICE_LEF) $(ECO_TOP_SLICE_LIBS) $(HANDOFF)/eco/swag_slice/
	env MACROS="$(SLICE_MACROS)" SLICE_LEF= NETLIST_DB=$(ECO_TOP_SLICE_VIEWS)/6_final.odb SPEF_OUT=$(HANDOFF)/eco/swag_slice/swag_slice \
		$(call PNR_RUN,flow/common/handoff_spef.tcl,$(HANDOFF)/eco/swag_slice/spef.log) > /dev/null
	$(call handoff_sdc,swag_slice,$(ECO_TOP_SLICE_VIEWS),MACROS="$(SLICE_MACROS)" SLICE_LEF= SLICE_LIB=,$(HANDOFF)/eco/swag_slice)

# The ECO top is the base top's routed layout around the ECO slice, so its netlist and parasitics
# are the base top's files, and only its GDS, its views and its constraints are its own.
handoff-top: $(TOP_VIEWS) $(TOP_BUILD)/6_final.gds
	rm -rf $(HANDOFF)/base/swag $(HANDOFF)/eco/swag
	mkdir -p $(HANDOFF)/base/swag $(HANDOFF)/eco/swag

	env MACROS= NETLIST_DB=$(TOP_BUILD)/6_final.odb NETLIST_OUT=$(HANDOFF)/base/swag/swag.v \
		$(call PNR_RUN,flow/common/netlist.tcl,$(HANDOFF)/base/swag/netlist.log)
	cp $(TOP_BUILD)/6_final.gds $(HANDOFF)/base/swag/swag.gds
	cp $(TOP_VIEWS) $(HANDOFF)/base/swag/
	env MACROS= SLICE_LEF=$(TOP_SLICE_LEF) NETLIST_DB=$(TOP_BUILD)/6_final.odb SPEF_OUT=$(HANDOFF)/base/swag/swag \
		$(call PNR_RUN,flow/common/handoff_spef.tcl,$(HANDOFF)/base/swag/spef.log) > /dev/null
	$(call handoff_sdc,swag,$(TOP_BUILD),MACROS= SLICE_LEF=$(TOP_SLICE_LEF) SLICE_LIB=$(TOP_SLICE_LIB),$(HANDOFF)/base/swag)

	cp $(HANDOFF)/base/swag/swag.v $(foreach corner,SS TT FF,$(HANDOFF)/base/swag/swag_$(corner).spef) $(HANDOFF)/eco/swag/
	cp $(ECO_TOP_BUILD)/6_final.gds $(HANDOFF)/eco/swag/swag.gds
	cp $(ECO_TOP_VIEWS) $(HANDOFF)/eco/swag/
	$(call handoff_sdc,swag,$(TOP_BUILD),MACROS= SLICE_LEF=$(ECO_TOP_SLICE_LEF) SLICE_LIB=$(ECO_TOP_SLICE_VIEWS)/swag_slice_SS.lib,$(HANDOFF)/eco/swag)

# both revisions, every level from synthesis to GDS and its whole sign-off run, then the
# project's own checks; each step runs even after a miss, so one pass shows them all
.PHONY: signoff
signoff:
	@status=0; \
	for step in signoff-slice signoff-top checks eco signoff-eco-slice signoff-eco-top eco-checks; do \
	  $(MAKE) --no-print-directory $$step || status=1; \
	done; \
	exit $$status

include checks.mk
include trace.mk
include tests/slice_proofs.mk
include tests/engine_proofs.mk
include tests/queue_model.mk
include eco/eco.mk
include ci.mk
include eco/top.mk
