TOP_BUILD := build/swag
TOP_THREADS ?= 6
TOP_SLICE_VIEWS ?= build/swag_slice
TOP_SLICE_LEF ?= $(TOP_SLICE_VIEWS)/swag_slice.lef
TOP_SLICE_LIB ?= $(TOP_SLICE_VIEWS)/swag_slice_SS.lib
TOP_NETLIST ?= $(TOP_BUILD)/1_synth.v

TOP_ENV = BUILD=$(TOP_BUILD) TOP=swag NETLIST=$(TOP_NETLIST) SDC=constraints/swag_func.sdc MACROS= \
	SLICE_LEF=$(TOP_SLICE_LEF) SLICE_LIB=$(TOP_SLICE_LIB)
TOP_SCRIPTS := flow/top/settings.tcl flow/common/platform.tcl flow/common/checks.tcl flow/common/scan.tcl

$(TOP_BUILD)/1_synth.v $(TOP_BUILD)/2_floorplan.odb $(TOP_BUILD)/3_place.odb $(TOP_BUILD)/reports/3_congestion.rpt: \
	THREADS = $(TOP_THREADS)

# synthesis, with the slice as a black box; the file list is read here too, because make
# expands a rule's inputs where it stands and this file is included ahead of the slice's settings.
# Every stage of the top keeps a stamp of its inputs' content, the RTL and file list included, and
# runs again only when that content changes.
RTL_FILES ?= $(shell sed -e 's/#.*//' rtl/files.f)
TOP_RTL_FILES = $(filter-out rtl/swag_slice.sv,$(RTL_FILES)) $(TOP_BUILD)/swag_slice_blackbox.sv
TOP_SYNTH_ENV = TOP=swag SDC=constraints/swag_func.sdc MACROS= DONT_USE="$(DONT_USE)" $(SYNTH_SETTINGS)

$(TOP_BUILD)/swag_slice_blackbox.stamp: FORCE
	@$(STAMP) $@ rtl/swag_slice.sv flow/top/slice_blackbox.py

$(TOP_BUILD)/swag_slice_blackbox.sv: $(TOP_BUILD)/swag_slice_blackbox.stamp
	python3 flow/top/slice_blackbox.py rtl/swag_slice.sv swag_slice > $@

$(TOP_BUILD)/1_synth.stamp: FORCE $(TOP_BUILD)/swag_slice_blackbox.sv
	@$(STAMP) $@ rtl/files.f $(TOP_RTL_FILES) constraints/swag_func.sdc $(SYNTH_SCRIPT) tools/tools.mk $(TOP_SYNTH_ENV)

$(TOP_BUILD)/1_synth.v: $(TOP_BUILD)/1_synth.stamp
	mkdir -p $(TOP_BUILD)/logs
	rm -rf $(TOP_BUILD)/synth_stages $(TOP_BUILD)/synth_hints
	env $(TOP_SYNTH_ENV) RTL_FILES="$(TOP_RTL_FILES)" SYNTH_OUT=$@ \
		SYNTH_STAGES=$(TOP_BUILD)/synth_stages SYNTH_HINTS=$(TOP_BUILD)/synth_hints \
		$(call SYNTH_RUN,$@) 2>&1 | tee $(TOP_BUILD)/logs/1_synth.log

$(TOP_BUILD)/2_floorplan.stamp: FORCE $(TOP_NETLIST) $(TOP_SLICE_LEF) $(TOP_SLICE_LIB)
	@$(STAMP) $@ $(TOP_NETLIST) $(TOP_SLICE_LEF) $(TOP_SLICE_LIB) constraints/swag_func.sdc \
		$(TOP_SCRIPTS) flow/top/floorplan.tcl flow/top/pins.tcl flow/top/pdn.tcl $(TOP_ENV) THREADS=$(TOP_THREADS)

$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/2_floorplan.stamp
	mkdir -p $(TOP_BUILD)/logs
	$(TOP_ENV) STAGE=2_floorplan $(call PNR_RUN,flow/top/floorplan.tcl,$(TOP_BUILD)/logs/2_floorplan.log)

$(TOP_BUILD)/3_place.stamp: FORCE $(TOP_BUILD)/2_floorplan.odb
	@$(STAMP) $@ $(TOP_BUILD)/2_floorplan.odb $(TOP_SLICE_LEF) $(TOP_SLICE_LIB) constraints/swag_func.sdc \
		$(TOP_SCRIPTS) flow/top/place.tcl flow/top/scan_stitch.tcl flow/top/port_flops.tcl $(TOP_ENV) THREADS=$(TOP_THREADS)

$(TOP_BUILD)/3_place.odb: $(TOP_BUILD)/3_place.stamp
	$(TOP_ENV) STAGE=3_place $(call PNR_RUN,flow/top/place.tcl,$(TOP_BUILD)/logs/3_place.log)

$(TOP_BUILD)/3_congestion.stamp: FORCE $(TOP_BUILD)/3_place.odb
	@$(STAMP) $@ $(TOP_BUILD)/3_place.odb flow/top/congestion.tcl $(TOP_SCRIPTS) $(TOP_ENV)

$(TOP_BUILD)/reports/3_congestion.rpt: $(TOP_BUILD)/3_congestion.stamp
	$(TOP_ENV) $(call PNR_RUN,flow/top/congestion.tcl,$(TOP_BUILD)/logs/3_congestion.log)

doc/images/swag_placed.png: $(TOP_BUILD)/3_place.odb flow/top/picture.tcl
	mkdir -p doc/images
	$(TOP_ENV) PICTURE_DEF=$(abspath $(TOP_BUILD)/3_place.def) PICTURE_PNG=$(abspath $@) \
		QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/top/picture.tcl > $(TOP_BUILD)/logs/picture.log

.PHONY: synth-top floorplan-top place-top congestion-top picture-top bumps-top early-top ci-top
synth-top: $(TOP_BUILD)/1_synth.v
floorplan-top: $(TOP_BUILD)/2_floorplan.odb
place-top: $(TOP_BUILD)/3_place.odb
congestion-top: $(TOP_BUILD)/reports/3_congestion.rpt
picture-top: doc/images/swag_placed.png

# The bump feed points of both top configurations follow the floorplan's M9 straps. Make writes
# them into the [power] table that ends each configuration before a sign-off run reads it; the
# stamp holds the configurations too, so a table edited by hand is written again.
TOP_BUMP_CONFIGS := signoff/swag.toml signoff/swag_eco.toml

$(TOP_BUILD)/bumps.stamp: FORCE $(TOP_BUILD)/2_floorplan.odb
	@$(STAMP) $@ $(TOP_BUILD)/2_floorplan.odb flow/top/bump_sources.tcl flow/top/settings.tcl $(TOP_BUMP_CONFIGS)

$(TOP_BUILD)/bumps.done: $(TOP_BUILD)/bumps.stamp
	for config in $(TOP_BUMP_CONFIGS); do \
	  $(TOP_ENV) SIGNOFF_CONFIG=$$config \
	    $(call PNR_RUN,flow/top/bump_sources.tcl,$(TOP_BUILD)/logs/bump_sources_$$(basename $$config .toml).log) || exit 1; \
	done
	touch $@

bumps-top: $(TOP_BUILD)/bumps.done

early-top: $(TOP_BUILD)/3_place.odb
	signoff run signoff/swag.toml -j $(TOP_THREADS) --early $(TOP_BUILD)/3_place.def -D slice=$(TOP_SLICE_VIEWS) --out $(TOP_BUILD)/early

# floorplan and scan targets of both levels
CHECK_FLOORPLAN := python3 scripts/check_floorplan.py
CHECK_KIT_LEFS := $(foreach vt,R L SL,--lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CHECK_SLICE_DEF ?= build/swag_slice/3_place.def
CHECK_SLICE_SETTINGS ?= flow/slice/config.mk
CHECK_CASES := tests/cases/floorplan

.PHONY: check-floorplan-test check-floorplan-slice check-floorplan-top
check-floorplan-test:
	mkdir -p build/check_floorplan
	$(CHECK_FLOORPLAN) slice --def $(CHECK_CASES)/slice_good.def --lef $(CHECK_CASES)/cells.lef \
		--settings $(CHECK_CASES)/slice.mk > build/check_floorplan/good.log
	! $(CHECK_FLOORPLAN) slice --def $(CHECK_CASES)/slice_bad_orient.def --lef $(CHECK_CASES)/cells.lef \
		--settings $(CHECK_CASES)/slice.mk > build/check_floorplan/bad_orient.log
	grep -q "MISS  ram_east is turned FS" build/check_floorplan/bad_orient.log
	! $(CHECK_FLOORPLAN) slice --def $(CHECK_CASES)/slice_bad_chain.def --lef $(CHECK_CASES)/cells.lef \
		--settings $(CHECK_CASES)/slice.mk > build/check_floorplan/bad_chain.log
	grep -q "MISS  1 flops lie on no chain" build/check_floorplan/bad_chain.log
	@echo "check-floorplan-test: the good case passes and both bad cases fail"

check-floorplan-slice:
	$(CHECK_FLOORPLAN) slice --def $(CHECK_SLICE_DEF) $(CHECK_KIT_LEFS) \
		--lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef --lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_128x64.lef \
		--settings $(CHECK_SLICE_SETTINGS)

check-floorplan-top: $(TOP_BUILD)/3_place.odb
	$(CHECK_FLOORPLAN) top --def $(TOP_BUILD)/3_place.def $(CHECK_KIT_LEFS) --lef $(TOP_SLICE_LEF) \
		--settings flow/top/settings.tcl --slice-def $(CHECK_SLICE_DEF)

# CI: synthesis and placement of the top on the slice abstract, its early sign-off, and the floorplan
# check of both levels
ci-top: check-floorplan-test
	$(MAKE) place-top
	$(MAKE) congestion-top
	$(MAKE) early-top
	$(MAKE) check-floorplan-top
	$(MAKE) check-floorplan-slice

# static drop of both rails on the placed top, fed at the bump points; an estimate for sizing the grid
IR_ACTIVITY ?= 0.2
IR_SLICE_W ?= 0.075
IR_VDD ?= 0.7
.PHONY: ir-estimate-top
ir-estimate-top: $(TOP_BUILD)/3_place.odb flow/top/ir_estimate.tcl signoff/swag.toml
	$(TOP_ENV) SIGNOFF_CONFIG=signoff/swag.toml IR_ACTIVITY=$(IR_ACTIVITY) IR_SLICE_W=$(IR_SLICE_W) IR_VDD=$(IR_VDD) \
		$(call PNR_RUN,flow/top/ir_estimate.tcl,$(TOP_BUILD)/logs/ir_estimate.log)
	grep -E "^(Net|Worstcase IR drop|Percentage drop)" $(TOP_BUILD)/logs/ir_estimate.log

# clock tree, routing and the GDS of the top, with both corners loaded; each stage's stamp holds
# the content of its inputs, so a stage reruns only when one of them changes
TOP_CORNERS := SS FF
TOP_SLICE_INSERTION ?= $(TOP_SLICE_VIEWS)/reports/6_final.insertion.rpt
TOP_SLICE_GDS ?= $(TOP_SLICE_VIEWS)/6_final.gds
TOP_SLICE_FILES = $(TOP_SLICE_LEF) $(foreach corner,$(TOP_CORNERS),$(TOP_SLICE_VIEWS)/swag_slice_$(corner).lib) \
	$(TOP_SLICE_INSERTION)
TOP_LAYOUT_ENV = $(TOP_ENV) CORNERS="$(TOP_CORNERS)" SLICE_VIEWS=$(TOP_SLICE_VIEWS) SLICE_INSERTION=$(TOP_SLICE_INSERTION)
TOP_LAYOUT_TCL := flow/top/settings.tcl flow/top/route_settings.tcl flow/top/clock_tree.tcl \
	flow/common/platform.tcl flow/common/checks.tcl flow/common/reports.tcl constraints/swag_func.sdc

$(TOP_BUILD)/4_cts.odb $(TOP_BUILD)/5_1_grt.odb $(TOP_BUILD)/5_route.odb $(TOP_BUILD)/5_2_eco.odb $(TOP_BUILD)/6_final.odb: \
	THREADS = $(TOP_THREADS)

top_stage = $(TOP_LAYOUT_ENV) STAGE=$(1) $(call PNR_RUN,flow/top/$(2).tcl,$(TOP_BUILD)/logs/$(1).log)

# each stage from the database of the one before: stage, script, stage before, what it writes
define top_stage_rules
$(TOP_BUILD)/$(1).stamp: FORCE $(TOP_BUILD)/$(3).odb $$(TOP_SLICE_FILES)
	@$$(STAMP) $$@ $(TOP_BUILD)/$(3).odb flow/top/$(2).tcl $$(TOP_LAYOUT_TCL) $$(TOP_SLICE_FILES) $$(TOP_LAYOUT_ENV)

$(4): $(TOP_BUILD)/$(1).stamp
	$$(call top_stage,$(1),$(2))
endef

$(eval $(call top_stage_rules,4_cts,cts,3_place,$(TOP_BUILD)/4_cts.odb))
$(eval $(call top_stage_rules,5_1_grt,grt,4_cts,$(TOP_BUILD)/5_1_grt.odb))
$(eval $(call top_stage_rules,5_route,route,5_1_grt,$(TOP_BUILD)/5_route.odb))

# timing ECO on the routed database: the last setup and hold misses, repaired and routed again
$(eval $(call top_stage_rules,5_2_eco,eco,5_route,$(TOP_BUILD)/5_2_eco.odb))

$(eval $(call top_stage_rules,6_final,finish,5_2_eco,$(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.def $(TOP_BUILD)/6_final.spef &))

# GDS: the routed DEF with the slice's own GDS and the cells' layouts; the fake macros inside the
# slice have no layout and stay empty
TOP_LEFS = $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(TOP_SLICE_LEF)

$(TOP_BUILD)/6_final_gds.stamp: FORCE $(TOP_BUILD)/6_final.def $(TOP_SLICE_GDS)
	@$(STAMP) $@ $(TOP_BUILD)/6_final.def $(TOP_SLICE_GDS) $(TOP_LEFS) $(CELL_GDS) flow/common/stream_gds.py

$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/6_final_gds.stamp
	$(call stream_gds,$(TOP_BUILD)/6_final.def,$(TOP_LEFS),$(TOP_SLICE_GDS),$(TOP_BUILD)/logs/6_final_gds.log)

# the routed top as a block for the chip: its abstract and a timing view for each corner, each
# corner in a session of its own
TOP_VIEWS := $(TOP_BUILD)/swag.lef $(foreach corner,SS TT FF,$(TOP_BUILD)/swag_$(corner).lib)
$(TOP_BUILD)/views.stamp: FORCE $(TOP_BUILD)/6_final.odb
	@$(STAMP) $@ $(TOP_BUILD)/6_final.odb flow/top/views.tcl $(TOP_LAYOUT_TCL) $(TOP_SLICE_LEF) \
		$(foreach corner,SS TT FF,$(TOP_SLICE_VIEWS)/swag_slice_$(corner).lib) $(TOP_ENV)

$(TOP_VIEWS) &: $(TOP_BUILD)/views.stamp
	for corner in SS TT FF; do \
		env $(TOP_ENV) SLICE_VIEWS=$(TOP_SLICE_VIEWS) CORNER=$$corner \
			$(call PNR_RUN,flow/top/views.tcl,$(TOP_BUILD)/logs/views_$$corner.log) || exit 1; \
	done

# the routed top for the documents
doc/images/swag_routed.png: $(TOP_BUILD)/6_final.def flow/top/routed_picture.tcl
	mkdir -p doc/images
	$(TOP_ENV) PICTURE_DEF=$(abspath $(TOP_BUILD)/6_final.def) PICTURE_PNG=$(abspath $(TOP_BUILD)/6_final.png) \
		QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/top/routed_picture.tcl > $(TOP_BUILD)/logs/routed_picture.log 2>&1
	convert $(TOP_BUILD)/6_final.png -resize 720x360 -colors 64 -define png:exclude-chunks=date,time,bKGD \
		-set comment "made by make picture-routed-top from the routed top" $@

# the whole sign-off run of the routed top, every group, mode and corner; run it alone, since it
# needs much memory
signoff-top: $(TOP_BUILD)/6_final.gds $(TOP_BUILD)/1_synth.v $(TOP_BUILD)/bumps.done $(RELEASE_1_0_TOP)
	signoff run signoff/swag.toml -j $(SIGNOFF_THREADS) --out $(TOP_BUILD)/signoff $(TOP_SIGNOFF_FLAGS)

.PHONY: cts-top grt-top route-top eco-top final-top views-top picture-routed-top signoff-top
cts-top: $(TOP_BUILD)/4_cts.odb
grt-top: $(TOP_BUILD)/5_1_grt.odb
route-top: $(TOP_BUILD)/5_route.odb
eco-top: $(TOP_BUILD)/5_2_eco.odb
final-top: $(TOP_BUILD)/6_final.gds
views-top: $(TOP_VIEWS)
picture-routed-top: doc/images/swag_routed.png
