# the ECO revision's top: the base top's routed layout, which never runs again, around the ECO slice

ECO_TOP_SLICE_VIEWS ?= build/eco/slice
ECO_TOP_SLICE_LEF := $(ECO_TOP_SLICE_VIEWS)/swag_slice.lef
ECO_TOP_SLICE_LIBS := $(foreach corner,SS TT FF,$(ECO_TOP_SLICE_VIEWS)/swag_slice_$(corner).lib)
ECO_TOP_SLICE_GDS := $(ECO_TOP_SLICE_VIEWS)/6_final.gds
ECO_TOP_BUILD := build/eco/top

# GDS: the base top's routed DEF streamed as in flow/top.mk, with the ECO slice's abstract and layout
ECO_TOP_LEFS := $(filter-out $(TOP_SLICE_LEF),$(TOP_LEFS)) $(ECO_TOP_SLICE_LEF)

$(ECO_TOP_BUILD)/6_final_gds.stamp: FORCE $(TOP_BUILD)/6_final.def $(ECO_TOP_SLICE_LEF) $(ECO_TOP_SLICE_GDS)
	@$(STAMP) $@ $(TOP_BUILD)/6_final.def $(ECO_TOP_SLICE_GDS) $(ECO_TOP_LEFS) $(CELL_GDS) flow/common/stream_gds.py

$(ECO_TOP_BUILD)/6_final.gds: $(ECO_TOP_BUILD)/6_final_gds.stamp
	mkdir -p $(ECO_TOP_BUILD)/logs
	$(call stream_gds,$(TOP_BUILD)/6_final.def,$(ECO_TOP_LEFS),$(ECO_TOP_SLICE_GDS),$(ECO_TOP_BUILD)/logs/6_final_gds.log)

# abstract and one timing view per corner, each corner in a session of its own
ECO_TOP_VIEWS := $(ECO_TOP_BUILD)/swag.lef $(foreach corner,SS TT FF,$(ECO_TOP_BUILD)/swag_$(corner).lib)
ECO_TOP_ENV = BUILD=$(ECO_TOP_BUILD) TOP=swag SDC=constraints/swag_func.sdc MACROS= \
	SLICE_LEF=$(ECO_TOP_SLICE_LEF) SLICE_VIEWS=$(ECO_TOP_SLICE_VIEWS)

$(ECO_TOP_BUILD)/views.stamp: FORCE $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.spef $(ECO_TOP_SLICE_LEF) $(ECO_TOP_SLICE_LIBS)
	@$(STAMP) $@ $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.spef flow/top/views.tcl $(TOP_LAYOUT_TCL) \
		$(ECO_TOP_SLICE_LEF) $(ECO_TOP_SLICE_LIBS) $(ECO_TOP_ENV)

# The view script reads the routed database and its parasitics from the folder that it writes to,
# so the base top's files are linked into the ECO's folder.
$(ECO_TOP_VIEWS) &: $(ECO_TOP_BUILD)/views.stamp
	mkdir -p $(ECO_TOP_BUILD)/logs
	ln -sfr $(TOP_BUILD)/6_final.odb $(ECO_TOP_BUILD)/6_final.odb
	ln -sfr $(TOP_BUILD)/6_final.spef $(ECO_TOP_BUILD)/6_final.spef
	for corner in SS TT FF; do \
		env $(ECO_TOP_ENV) CORNER=$$corner \
			$(call PNR_RUN,flow/top/views.tcl,$(ECO_TOP_BUILD)/logs/views_$$corner.log) || exit 1; \
	done

.PHONY: eco-top-layout
eco-top-layout: $(ECO_TOP_BUILD)/6_final.gds $(ECO_TOP_VIEWS)

# the ECO's share of the hand-off
handoff-slice: $(ECO_TOP_SLICE_VIEWS)/6_final.odb $(ECO_TOP_SLICE_GDS) $(ECO_TOP_SLICE_LEF) $(ECO_TOP_SLICE_LIBS)
handoff-top: $(ECO_TOP_BUILD)/6_final.gds $(ECO_TOP_VIEWS) $(ECO_TOP_SLICE_LEF) $(ECO_TOP_SLICE_VIEWS)/swag_slice_SS.lib

# whole sign-off runs of the ECO revision; the top's reads the slice's report beside its layout
ECO_SLICE_SIGNOFF_FLAGS ?=
ECO_TOP_SIGNOFF_FLAGS ?=
.PHONY: signoff-eco-slice signoff-eco-top

signoff-eco-slice: $(ECO_LAYOUT)/6_final.gds $(ECO_SYNTH)/1_synth.v $(ECO_SRC)/applied
	signoff run signoff/swag_slice_eco.toml -j $(SIGNOFF_THREADS) --out $(ECO_LAYOUT)/signoff $(ECO_SLICE_SIGNOFF_FLAGS)

signoff-eco-top: $(ECO_TOP_BUILD)/6_final.gds $(ECO_SLICE_VIEWS) $(ECO_SRC)/engine_cases $(TOP_BUILD)/bumps.done $(RELEASE_1_0_TOP)
	signoff run signoff/swag_eco.toml -j $(SIGNOFF_THREADS) --out $(ECO_TOP_BUILD)/signoff $(ECO_TOP_SIGNOFF_FLAGS)

# The ECO top's own layout against the base top's, in place of the frozen check that sign-off
# refuses when the layout is its own start: the top cell's own shapes and its placements.
TOP_LAYOUT_DIFF := $(PYTHON_EXE) scripts/checks/top_layout_diff.py
.PHONY: eco-top-frozen eco-top-frozen-bad

eco-top-frozen: $(ECO_TOP_BUILD)/6_final.gds $(TOP_BUILD)/6_final.gds
	$(TOP_LAYOUT_DIFF) $(TOP_BUILD)/6_final.gds $(ECO_TOP_BUILD)/6_final.gds --top swag | tee $(ECO_TOP_BUILD)/frozen.txt

# two small layouts whose top cells differ by one box grown one grid step
eco-top-frozen-bad:
	mkdir -p $(ECO_TOP_BUILD)/frozen_bad
	$(PYTHON_EXE) scripts/checks/top_layout_pair.py $(ECO_TOP_BUILD)/frozen_bad
	! $(TOP_LAYOUT_DIFF) $(ECO_TOP_BUILD)/frozen_bad/same.gds $(ECO_TOP_BUILD)/frozen_bad/moved.gds --top swag \
		> $(ECO_TOP_BUILD)/frozen_bad/result.txt
	grep -q '^MISS  layer 1/0: 1 differing polygons' $(ECO_TOP_BUILD)/frozen_bad/result.txt
	@echo "eco-top-frozen-bad: a box grown by one step fails as it must"
