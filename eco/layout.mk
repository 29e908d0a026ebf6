# saturation ECO on the routed base slice: the patched netlist taken into the database, placed and
# routed by the change alone, then its GDS and views

ECO_LAYOUT := $(ECO_BUILD)/slice
ECO_LAYOUT_ENV := $(SLICE_ENV) BUILD=$(ECO_LAYOUT) BASE_BUILD=$(SLICE_BUILD) ECO_HOOKS=$(ECO_HOOKS) \
	CORNERS="$(CTS_CORNERS)" FILL_CELLS="$(FILL_CELLS)"

.PHONY: eco-layout eco-views picture-eco

# the change repeats exactly at a fixed thread count
ECO_LAYOUT_THREADS := 4
# private: the base stages that it needs keep their own thread count, which their stamps hold
$(ECO_LAYOUT)/%: private THREADS = $(ECO_LAYOUT_THREADS)

eco-layout: $(ECO_LAYOUT)/6_final.gds

# the patched netlist with the base's clock gates, scan and record write data
$(ECO_LAYOUT)/eco_gates.map: $(ECO_SYNTH)/1_synth.v $(SLICE_BUILD)/1_synth.v flow/slice/eco_gates.py
	@mkdir -p $(ECO_LAYOUT)/logs
	$(PYTHON) flow/slice/eco_gates.py $(SLICE_BUILD)/1_synth.v $(ECO_SYNTH)/1_synth.v > $@

$(ECO_LAYOUT)/eco_netlist.stamp: FORCE $(ECO_LAYOUT)/eco_gates.map
	@$(STAMP) $@ $(ECO_SYNTH)/1_synth.v $(ECO_LAYOUT)/eco_gates.map $(SLICE_BUILD)/3_place.chains \
		flow/slice/eco_netlist.tcl flow/common/platform.tcl flow/common/scan.tcl

$(ECO_LAYOUT)/eco_netlist.v: $(ECO_LAYOUT)/eco_netlist.stamp
	env $(ECO_LAYOUT_ENV) ECO_NETLIST=$(ECO_SYNTH)/1_synth.v GATE_MAP=$(ECO_LAYOUT)/eco_gates.map \
		BASE_CHAINS=$(SLICE_BUILD)/3_place.chains ECO_SCAN_NETLIST=$@ \
		$(call PNR_RUN,flow/slice/eco_netlist.tcl,$(ECO_LAYOUT)/logs/eco_netlist.log)

# the change on the final base database; any router violation fails the stage
$(ECO_LAYOUT)/6_final.stamp: FORCE $(ECO_LAYOUT)/eco_netlist.v $(SLICE_BUILD)/6_final.odb
	@$(STAMP) $@ $(ECO_LAYOUT)/eco_netlist.v $(SLICE_BUILD)/6_final.odb flow/slice/eco.tcl flow/slice/eco_polarity.tcl $(ECO_HOOKS) \
		$(FINISH_TCL) $(SLICE_SDC) $(ECO_LAYOUT_ENV)

$(ECO_LAYOUT)/6_final.odb $(ECO_LAYOUT)/6_final.def &: $(ECO_LAYOUT)/6_final.stamp
	@mkdir -p $(ECO_LAYOUT)/reports
	env $(ECO_LAYOUT_ENV) ECO_SCAN_NETLIST=$(ECO_LAYOUT)/eco_netlist.v STAGE=6_final \
		$(call PNR_RUN,flow/slice/eco.tcl,$(ECO_LAYOUT)/logs/6_final.log)
	$(call draw,$(ECO_LAYOUT)/6_final)

$(ECO_LAYOUT)/6_final_gds.stamp: FORCE $(ECO_LAYOUT)/6_final.def
	@$(STAMP) $@ $(ECO_LAYOUT)/6_final.def $(SLICE_LEFS) $(CELL_GDS) flow/common/stream_gds.py

$(ECO_LAYOUT)/6_final.gds: $(ECO_LAYOUT)/6_final_gds.stamp
	$(call stream_gds,$(ECO_LAYOUT)/6_final.def,$(SLICE_LEFS),,$(ECO_LAYOUT)/logs/6_final_gds.log)

# the ECO slice as a block for the top, each corner in a session of its own
ECO_SLICE_VIEWS := $(ECO_LAYOUT)/$(SLICE_TOP).lef $(foreach corner,SS TT FF,$(ECO_LAYOUT)/$(SLICE_TOP)_$(corner).lib)
eco-views: $(ECO_SLICE_VIEWS)
$(ECO_LAYOUT)/views.stamp: FORCE $(ECO_LAYOUT)/6_final.odb
	@$(STAMP) $@ $(ECO_LAYOUT)/6_final.odb flow/slice/views.tcl flow/common/platform.tcl $(SLICE_SDC) $(SLICE_ENV)

$(ECO_SLICE_VIEWS) &: $(ECO_LAYOUT)/views.stamp
	for corner in SS TT FF; do \
		env $(SLICE_ENV) BUILD=$(ECO_LAYOUT) CORNER=$$corner VIEW_STAGE=6_final \
			$(call PNR_RUN,flow/slice/views.tcl,$(ECO_LAYOUT)/logs/views_$$corner.log) || exit 1; \
	done

# the ECO slice for the documents, from the stage's own picture
picture-eco: doc/images/swag_slice_eco_routed.png
doc/images/swag_slice_eco_routed.png: $(ECO_LAYOUT)/6_final.odb
	convert $(ECO_LAYOUT)/6_final.png -resize 480x480 -colors 64 -define png:exclude-chunks=date,time,bKGD \
		-set comment "made by make picture-eco from the ECO slice" $@
