ROOT := $(CURDIR)
NUM_LANES ?= 8
THREADS ?= 8
CPUS ?= 0-7
PIN := taskset -c $(CPUS)
FLOW_DIR ?= $(ROOT)/build/flow
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
UNITS ?= rx_capture rx_fifo slice_ctrl tower_grid cfg_decoder calib_lane sorter tx_formatter spy_buffer \
	list_buffer mbist tap

include tools/tools.mk
include tools/log_notes.mk

export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
include flow/views.mk
LIBRARY_FILES := flow/libraries.tcl $(VIEW_FILES)

.PHONY: synth synth_counts floorplan place cts global_route route eco gds density_deck equivalence ci-flow FORCE
FORCE:

# a stage's .hash file is rewritten only when the content of its inputs changes, so dates alone never rerun a stage
define content_hash
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^) | cut -c1-64; echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# synthesis
synth: $(FLOW_DIR)/synth.v

$(FLOW_DIR)/synth.hash: FORCE $(RTL_FILES) constraints/func.sdc tools/synth.tcl tools/tools.mk $(VIEW_FILES)
	$(call content_hash,$(NUM_LANES) $(SYNTH_VERSION))

$(FLOW_DIR)/synth.v: $(FLOW_DIR)/synth.hash
	$(call synthesize,$(FLOW_DIR))

synth_counts: $(FLOW_DIR)/counts/cells.txt

$(FLOW_DIR)/counts/synth.hash: FORCE $(RTL_FILES) constraints/func.sdc tools/synth.tcl tools/tools.mk $(VIEW_FILES)
	$(call content_hash,$(NUM_LANES) $(UNITS) $(SYNTH_VERSION))

$(FLOW_DIR)/counts/cells.txt: $(FLOW_DIR)/counts/synth.hash
	$(call synthesize,$(FLOW_DIR)/counts,$(UNITS))

# floorplan, scan flops, power grid and spare cells
floorplan: $(FLOW_DIR)/2_4_spares.odb

$(FLOW_DIR)/2_1_floorplan.hash: FORCE $(FLOW_DIR)/synth.v flow/floorplan.tcl $(LIBRARY_FILES) constraints/func.sdc
	$(call content_hash,$(LAYOUT_VERSION))

$(FLOW_DIR)/2_1_floorplan.odb: $(FLOW_DIR)/2_1_floorplan.hash
	$(call layout,flow/floorplan.tcl,$(FLOW_DIR)/2_1_floorplan.log)

$(FLOW_DIR)/2_2_scan.hash: FORCE $(FLOW_DIR)/2_1_floorplan.odb flow/scan_swap.tcl $(LIBRARY_FILES)
	$(call content_hash,$(LAYOUT_VERSION))

$(FLOW_DIR)/2_2_scan.odb: $(FLOW_DIR)/2_2_scan.hash
	$(call layout,flow/scan_swap.tcl,$(FLOW_DIR)/2_2_scan.log)

$(FLOW_DIR)/2_3_pdn.hash: FORCE $(FLOW_DIR)/2_2_scan.odb flow/pdn.tcl $(LIBRARY_FILES)
	$(call content_hash,$(LAYOUT_VERSION))

$(FLOW_DIR)/2_3_pdn.odb: $(FLOW_DIR)/2_3_pdn.hash
	$(call layout,flow/pdn.tcl,$(FLOW_DIR)/2_3_pdn.log)

$(FLOW_DIR)/2_4_spares.hash: FORCE $(FLOW_DIR)/2_3_pdn.odb flow/spares.tcl $(LIBRARY_FILES)
	$(call content_hash,$(LAYOUT_VERSION))

$(FLOW_DIR)/2_4_spares.odb: $(FLOW_DIR)/2_4_spares.hash
	$(call layout,flow/spares.tcl,$(FLOW_DIR)/2_4_spares.log)

$(FLOW_DIR)/spares.csv: $(FLOW_DIR)/2_4_spares.odb

# placement, scan stitching and legal rows, judged in every mode and by its picture
MODES := func shift bist
SDC_FILES := $(MODES:%=constraints/%.sdc)
TIMING_FILES := $(LIBRARY_FILES) flow/modes.tcl $(SDC_FILES) $(wildcard tools/layout_hook.tcl)
place: $(FLOW_DIR)/3_3_place.odb $(FLOW_DIR)/3_place.rpt $(FLOW_DIR)/3_place.png

$(FLOW_DIR)/3_1_global_place.hash: FORCE $(FLOW_DIR)/2_4_spares.odb flow/global_place.tcl $(TIMING_FILES)
	$(call content_hash,$(LAYOUT_VERSION))

$(FLOW_DIR)/3_1_global_place.odb: $(FLOW_DIR)/3_1_global_place.hash
	$(call layout,flow/global_place.tcl,$(FLOW_DIR)/3_1_global_place.log)

$(FLOW_DIR)/3_2_scan_stitch.hash: FORCE $(FLOW_DIR)/3_1_global_place.odb flow/scan_stitch.tcl $(LIBRARY_FILES)
	$(call content_hash,$(LAYOUT_VERSION))

$(FLOW_DIR)/3_2_scan_stitch.odb: $(FLOW_DIR)/3_2_scan_stitch.hash
	$(call layout,flow/scan_stitch.tcl,$(FLOW_DIR)/3_2_scan_stitch.log)

$(FLOW_DIR)/3_3_place.hash: FORCE $(FLOW_DIR)/3_2_scan_stitch.odb flow/place.tcl $(TIMING_FILES)
	$(call content_hash,$(LAYOUT_VERSION))

$(FLOW_DIR)/3_3_place.odb: $(FLOW_DIR)/3_3_place.hash
	$(call layout,flow/place.tcl,$(FLOW_DIR)/3_3_place.log)

# clock trees, then setup and hold repair at both corners
cts: $(FLOW_DIR)/4_cts.odb $(FLOW_DIR)/4_cts.rpt

$(FLOW_DIR)/4_cts.hash: FORCE $(FLOW_DIR)/3_3_place.odb flow/cts.tcl flow/clock_distribution.tcl flow/clock_trunks.tcl \
		flow/useful_skew.tcl flow/hold_padding.tcl $(TIMING_FILES)
	$(call content_hash,$(LAYOUT_VERSION))

$(FLOW_DIR)/4_cts.odb: $(FLOW_DIR)/4_cts.hash
	$(call layout,flow/cts.tcl,$(FLOW_DIR)/4_cts.log)

# global route, judged by its overflow and congestion map before the detailed route
global_route: $(FLOW_DIR)/5_1_global_route.odb $(FLOW_DIR)/5_1_congestion.png

$(FLOW_DIR)/5_1_global_route.hash: FORCE $(FLOW_DIR)/4_cts.odb flow/global_route.tcl flow/clock_trunks.tcl \
		flow/hold_padding.tcl $(TIMING_FILES)
	$(call content_hash,$(LAYOUT_VERSION))

$(FLOW_DIR)/5_1_global_route.odb: $(FLOW_DIR)/5_1_global_route.hash
	$(call layout,flow/global_route.tcl,$(FLOW_DIR)/5_1_global_route.log)
	@$(call trunk_rule_notes,$(FLOW_DIR)/5_1_global_route.log)

$(FLOW_DIR)/5_1_congestion.png: $(FLOW_DIR)/5_1_global_route.odb flow/congestion_picture.py
	$(PIN) klayout -zz -r flow/congestion_picture.py -rd report=$(FLOW_DIR)/5_1_congestion.rpt \
		-rd def_file=$(FLOW_DIR)/5_1_global_route.def -rd output=$@ > $(FLOW_DIR)/5_1_congestion_picture.log 2>&1

# detailed route
route: $(FLOW_DIR)/5_2_route.odb $(FLOW_DIR)/5_route.rpt $(FLOW_DIR)/5_route.png

$(FLOW_DIR)/5_2_route.hash: FORCE $(FLOW_DIR)/5_1_global_route.odb flow/route.tcl $(TIMING_FILES)
	$(call content_hash,$(LAYOUT_VERSION))

$(FLOW_DIR)/5_2_route.odb: $(FLOW_DIR)/5_2_route.hash
	$(call layout,flow/route.tcl,$(FLOW_DIR)/5_2_route.log)

# last timing and routing repairs on the routed database, in two rounds, each against sign-off's extraction of the
# stage before it, since rerouting the repaired nets takes back some of what a round gains, and a third against the
# extraction with the metal fill of a draft stream of the second
eco: $(FLOW_DIR)/6_eco.odb $(FLOW_DIR)/6_eco.rpt

ECO_FILES := flow/eco.tcl flow/clock_trunks.tcl flow/clock_distribution.tcl flow/clock_repeaters.tcl \
	flow/hold_padding.tcl flow/parasitics.tcl flow/trunk_tapers.tcl flow/useful_skew.tcl \
	$(TIMING_FILES) $(wildcard tools/eco_hook.tcl)

$(FLOW_DIR)/6_1_eco.hash: FORCE $(FLOW_DIR)/5_2_route.odb $(FLOW_DIR)/5_2_route.spef $(ECO_FILES)
	$(call content_hash,$(LAYOUT_VERSION) $(TAPER_LIMIT_UM))

$(FLOW_DIR)/6_1_eco.odb: $(FLOW_DIR)/6_1_eco.hash
	ECO_FROM=5_2_route ECO_TO=6_1_eco TAPER_LIMIT_UM=$(TAPER_LIMIT_UM) \
		$(call layout,flow/eco.tcl,$(FLOW_DIR)/6_1_eco.log)
	@$(call trunk_rule_notes,$(FLOW_DIR)/6_1_eco.log)

$(FLOW_DIR)/6_2_eco.hash: FORCE $(FLOW_DIR)/6_1_eco.odb $(FLOW_DIR)/6_1_eco.spef $(ECO_FILES)
	$(call content_hash,$(LAYOUT_VERSION) $(TAPER_LIMIT_UM))

$(FLOW_DIR)/6_2_eco.odb: $(FLOW_DIR)/6_2_eco.hash
	ECO_FROM=6_1_eco ECO_TO=6_2_eco TAPER_LIMIT_UM=$(TAPER_LIMIT_UM) $(call layout,flow/eco.tcl,$(FLOW_DIR)/6_2_eco.log)
	@$(call trunk_rule_notes,$(FLOW_DIR)/6_2_eco.log)

# a draft stream of the second round, whose metal fill the last round is timed with
DRAFT_DIR := $(FLOW_DIR)/draft
$(DRAFT_DIR)/6_final.def: $(FLOW_DIR)/6_2_eco.odb flow/final.tcl flow/port_pins.tcl flow/escape_names.tcl
	@mkdir -p $(@D)
	FINAL_FROM=$(FLOW_DIR)/6_2_eco FINAL_TO=$(DRAFT_DIR)/6_final $(call layout,flow/final.tcl,$(DRAFT_DIR)/6_final.log)

$(DRAFT_DIR)/7_1_merged.gds: $(DRAFT_DIR)/6_final.def flow/gds.py
	$(PIN) python3 flow/gds.py $< $@ > $(DRAFT_DIR)/7_1_merged.log 2>&1

$(DRAFT_DIR)/7_2_sealed.gds: $(DRAFT_DIR)/7_1_merged.gds
	die=$$(awk '/^DIEAREA/ { print ($$7 - $$3) / 1000; exit }' $(DRAFT_DIR)/6_final.def); \
	$(KLAYOUT_KIT) $(PIN) klayout -n sg13g2 -zz -r $(KLAYOUT_SCRIPTS)/sealring.py -rd width=$$die -rd height=$$die \
		-rd input=$< -rd output=$@ > $(DRAFT_DIR)/7_2_sealed.log 2>&1

$(DRAFT_DIR)/7_3_fill.gds: $(DRAFT_DIR)/7_2_sealed.gds flow/fill.py
	$(PIN) python3 flow/fill.py $< $@ --threads $(THREADS) > $(DRAFT_DIR)/7_3_fill.log 2>&1

$(DRAFT_DIR)/fill.def: $(DRAFT_DIR)/7_3_fill.gds flow/fill_extract.py
	$(PIN) python3 flow/fill_extract.py $< $(DRAFT_DIR)/6_final.def $@ --form ground --grow 0 \
		> $(DRAFT_DIR)/fill_def.log 2>&1 || { tail -n 5 $(DRAFT_DIR)/fill_def.log; rm -f $@; exit 1; }

$(DRAFT_DIR)/fill.spef: $(DRAFT_DIR)/fill.def flow/extract.tcl
	DEF=$< SPEF=$@ $(PIN) openroad -no_init -threads $(THREADS) -exit flow/extract.tcl \
		> $(DRAFT_DIR)/fill_extract.log 2>&1 || { tail -n 5 $(DRAFT_DIR)/fill_extract.log; rm -f $@; exit 1; }
	! grep -m 5 "ODB-0465" $(DRAFT_DIR)/fill_extract.log || { rm -f $@; exit 1; }

FILL_ECO_FILES := flow/fill_eco.tcl flow/clock_trunks.tcl flow/clock_distribution.tcl flow/clock_repeaters.tcl \
	flow/parasitics.tcl flow/trunk_tapers.tcl $(TIMING_FILES) $(wildcard tools/eco_hook.tcl)

$(FLOW_DIR)/6_eco.hash: FORCE $(FLOW_DIR)/6_2_eco.odb $(DRAFT_DIR)/fill.spef $(FILL_ECO_FILES)
	$(call content_hash,$(LAYOUT_VERSION) $(TAPER_LIMIT_UM))

$(FLOW_DIR)/6_eco.odb: $(FLOW_DIR)/6_eco.hash
	ECO_FROM=6_2_eco ECO_TO=6_eco FILL_SPEF=$(DRAFT_DIR)/fill.spef TAPER_LIMIT_UM=$(TAPER_LIMIT_UM) \
		$(call layout,flow/fill_eco.tcl,$(FLOW_DIR)/6_eco.log)
	@$(call trunk_rule_notes,$(FLOW_DIR)/6_eco.log)

# extraction as sign-off makes it, from a routed stage's DEF
$(FLOW_DIR)/%.spef: $(FLOW_DIR)/%.odb flow/extract.tcl
	DEF=$(FLOW_DIR)/$*.def SPEF=$@ $(PIN) openroad -no_init -threads $(THREADS) -exit flow/extract.tcl \
		> $(FLOW_DIR)/$*_extract.log 2>&1 || { rm -f $@; exit 1; }

# names of the final layout that sign-off reads
$(FLOW_DIR)/6_final.def: $(FLOW_DIR)/6_eco.odb flow/final.tcl flow/port_pins.tcl flow/escape_names.tcl
	$(call layout,flow/final.tcl,$(FLOW_DIR)/6_final.log)

$(FLOW_DIR)/rosetown.gds: $(FLOW_DIR)/7_final.gds
	cp $< $@

# timing in every mode at both corners, and utilization
$(FLOW_DIR)/3_place.rpt: $(FLOW_DIR)/3_3_place.odb flow/report.tcl $(TIMING_FILES)
	STAGE=3_3_place PARASITICS=placement $(call layout,flow/report.tcl,$@)

$(FLOW_DIR)/4_cts.rpt: $(FLOW_DIR)/4_cts.odb flow/report.tcl $(TIMING_FILES)
	STAGE=4_cts PARASITICS=placement $(call layout,flow/report.tcl,$@)

$(FLOW_DIR)/5_route.rpt: $(FLOW_DIR)/5_2_route.spef flow/report.tcl flow/parasitics.tcl $(TIMING_FILES)
	STAGE=5_2_route PARASITICS=signoff $(call layout,flow/report.tcl,$@)

$(FLOW_DIR)/6_eco.rpt: $(FLOW_DIR)/6_eco.spef flow/report.tcl flow/parasitics.tcl $(TIMING_FILES)
	STAGE=6_eco PARASITICS=signoff $(call layout,flow/report.tcl,$@)

# pictures
$(FLOW_DIR)/3_place.png: $(FLOW_DIR)/3_3_place.odb flow/picture.tcl
	$(call picture,$(FLOW_DIR)/3_3_place.def,$@)

$(FLOW_DIR)/5_route.png: $(FLOW_DIR)/5_2_route.odb flow/picture.tcl
	$(call picture,$(FLOW_DIR)/5_2_route.def,$@)

picture = QT_QPA_PLATFORM=offscreen DEF=$(1) IMAGE=$(2) $(PIN) openroad -no_init -exit flow/picture.tcl \
	> $(2:.png=_picture.log) 2>&1

# layout stream: cells, I/O and SRAM layouts under the routed DEF, the kit's seal ring, and fill
KLAYOUT_SCRIPTS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
KLAYOUT_KIT := PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
gds: $(FLOW_DIR)/rosetown.gds $(FLOW_DIR)/6_final.def doc/layout.png

# the kit's density deck alone, which sign-off's decks repeat; the stream's own figures stop a short fill already
density_deck: $(FLOW_DIR)/7_density.txt

$(FLOW_DIR)/7_1_merged.gds: $(FLOW_DIR)/6_final.def flow/gds.py
	$(PIN) python3 flow/gds.py $(FLOW_DIR)/6_final.def $@ > $(FLOW_DIR)/7_1_merged.log 2>&1

$(FLOW_DIR)/7_2_sealed.gds: $(FLOW_DIR)/7_1_merged.gds
	die=$$(awk '/^DIEAREA/ { print ($$7 - $$3) / 1000; exit }' $(FLOW_DIR)/6_final.def); \
	$(KLAYOUT_KIT) $(PIN) klayout -n sg13g2 -zz -r $(KLAYOUT_SCRIPTS)/sealring.py -rd width=$$die -rd height=$$die \
		-rd input=$< -rd output=$@ > $(FLOW_DIR)/7_2_sealed.log 2>&1

$(FLOW_DIR)/7_3_fill.gds: $(FLOW_DIR)/7_2_sealed.gds flow/fill.py
	$(PIN) python3 flow/fill.py $< $@ --threads $(THREADS) > $(FLOW_DIR)/7_3_fill.log 2>&1

# own density figures, so that a short fill stops ahead of the kit's deck
$(FLOW_DIR)/7_final.gds: $(FLOW_DIR)/7_3_fill.gds flow/density_report.py
	$(PIN) python3 flow/density_report.py $< --threads $(THREADS) --windows $(FLOW_DIR)/7_3_windows.txt \
		> $(FLOW_DIR)/7_3_density.rpt 2>&1 || { tail -n 20 $(FLOW_DIR)/7_3_density.rpt; exit 1; }
	cp $< $@

# the kit's density rules on the filled layout
$(FLOW_DIR)/7_density.txt: $(FLOW_DIR)/7_final.gds
	rm -rf $(FLOW_DIR)/density
	$(KLAYOUT_KIT) $(PIN) python3 $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py --path=$< \
		--topcell=rosetown --density_only --density_thr=$(THREADS) --run_dir=$(FLOW_DIR)/density \
		> $(FLOW_DIR)/7_density.log 2>&1
	$(PIN) python3 flow/density_markers.py $(FLOW_DIR)/density > $@.new && mv $@.new $@ || { cat $@.new; exit 1; }

# front-end layers of the final stream, which a change in the metal layers alone must leave as they are
# The stream is read as it stands, so that no flow stage is started, and FRONT_END_EXPECT names the hash or the file of
# the base layout to compare against.
FRONT_END_GDS ?= $(FLOW_DIR)/7_final.gds
FRONT_END_EXPECT ?=
FRONT_END_TEST_DIR ?= $(ROOT)/build/frontend/test
.PHONY: front_end_hash front_end_hash_test
front_end_hash:
	$(PIN) $(KLAYOUT_PYTHON) flow/front_end_hash.py $(FRONT_END_GDS) $(if $(FRONT_END_EXPECT),--expect $(FRONT_END_EXPECT)) \
		> $(FLOW_DIR)/7_front_end.sha256.new || \
		{ cat $(FLOW_DIR)/7_front_end.sha256.new; rm -f $(FLOW_DIR)/7_front_end.sha256.new; exit 1; }
	mv $(FLOW_DIR)/7_front_end.sha256.new $(FLOW_DIR)/7_front_end.sha256
	cat $(FLOW_DIR)/7_front_end.sha256

# the hash check must fail on a copy of the stream with one front-end shape moved by one database unit
front_end_hash_test:
	mkdir -p $(FRONT_END_TEST_DIR)
	$(PIN) $(KLAYOUT_PYTHON) flow/front_end_hash.py $(FRONT_END_GDS) > $(FRONT_END_TEST_DIR)/base.sha256
	$(PIN) $(KLAYOUT_PYTHON) tests/cases/front_end_moved.py $(FRONT_END_GDS) $(FRONT_END_TEST_DIR)/moved.gds
	$(PIN) $(KLAYOUT_PYTHON) flow/front_end_hash.py $(FRONT_END_TEST_DIR)/moved.gds \
		--expect $(FRONT_END_TEST_DIR)/base.sha256 > $(FRONT_END_TEST_DIR)/moved.log; \
		status=$$?; cat $(FRONT_END_TEST_DIR)/moved.log; \
		test $$status -eq 1 && grep -q "^FAIL front-end hash" $(FRONT_END_TEST_DIR)/moved.log
	rm -f $(FRONT_END_TEST_DIR)/moved.gds

doc/layout.png: $(FLOW_DIR)/7_final.gds flow/layout_picture.py
	$(PIN) klayout -zz -r flow/layout_picture.py -rd input=$< -rd output=$@ > $(FLOW_DIR)/layout_picture.log 2>&1

# views for the level above: layout, abstract, timing and parasitics at each corner, netlist and constraints
HANDOFF_DIR ?= $(ROOT)/build/handoff
CORNERS := slow typical fast
MODEL_MODES := func shift
MODEL_FILES := $(foreach corner,$(CORNERS),$(MODEL_MODES:%=$(HANDOFF_DIR)/rosetown_$(corner)_%.lib))
.PHONY: handoff
handoff: $(HANDOFF_DIR)/rosetown.gds $(MODEL_FILES) $(MODES:%=$(HANDOFF_DIR)/rosetown_%.sdc) \
	$(HANDOFF_DIR)/model_check.rpt sdf $(HANDOFF_DIR)/spares.rpt $(HANDOFF_DIR)/hold_classes.rpt

$(HANDOFF_DIR)/rosetown.gds: $(FLOW_DIR)/rosetown.gds
	@mkdir -p $(@D)
	cp $< $@

# hold and input delay cells of the final layout by the class of the pins they feed
$(HANDOFF_DIR)/hold_classes.rpt: $(FLOW_DIR)/6_final.odb flow/hold_classes.tcl
	@mkdir -p $(@D)
	DATABASE=$< $(call layout,flow/hold_classes.tcl,$@.log)
	@grep '^HOLD ' $@.log > $@ || { tail -n 5 $@.log; exit 1; }

# spare cells of the final layout against the plan of the spares stage
$(HANDOFF_DIR)/spares.rpt: $(FLOW_DIR)/6_final.def $(FLOW_DIR)/spares.csv flow/spare_report.py
	@mkdir -p $(@D)
	$(PIN) python3 flow/spare_report.py --def $(FLOW_DIR)/6_final.def --plan $(FLOW_DIR)/spares.csv \
		--lef $(PLATFORM_LEF)/sg13g2_stdcell.lef > $@.new && mv $@.new $@ || { rm -f $@.new; exit 1; }

$(HANDOFF_DIR)/rosetown_%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/view_%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	grep -v "^set_driving_cell" $< > $@

# timing models, one session a corner and mode, with the derates and the forwarded clock folded in
# bist takes the func model, whose arcs it shares at every corner, and the model check times that model in mode bist.
# Each func session also writes the corner's parasitics, and the typical one the abstract and the netlist.
define model_rule
$(HANDOFF_DIR)/rosetown_$(1)_$(2).lib: $(FLOW_DIR)/6_eco.odb $(FLOW_DIR)/6_eco.spef $(HANDOFF_DIR)/view_$(2).sdc \
		flow/handoff.tcl flow/parasitics.tcl flow/model_liberty.py $(VIEW_FILES)
	CORNER=$(1) MODE=$(2) HANDOFF_DIR=$(HANDOFF_DIR) \
		$$(call layout,flow/handoff.tcl,$(HANDOFF_DIR)/rosetown_$(1)_$(2).log) || \
		{ tail -n 5 $(HANDOFF_DIR)/rosetown_$(1)_$(2).log; exit 1; }
	python3 flow/model_liberty.py $(HANDOFF_DIR)/model_writer_$(1)_$(2).lib $(HANDOFF_DIR)/model_forwarded_$(1)_$(2).lib \
		$(HANDOFF_DIR)/view_$(2).sdc $$@
endef
$(foreach corner,$(CORNERS),$(foreach mode,$(MODEL_MODES),$(eval $(call model_rule,$(corner),$(mode)))))

# delays of the final layout for simulation, at the slow and fast corners in the shift and bist modes
# The layout is read as it stands and only its content hash is a prerequisite, as for the simulation netlist, so that
# no simulation rule can start a flow stage.
SDF_DIR ?= $(HANDOFF_DIR)
SDF_CORNERS := slow fast
SDF_MODES := shift bist
SDF_FILES := $(foreach corner,$(SDF_CORNERS),$(SDF_MODES:%=$(SDF_DIR)/rosetown_$(corner)_%.sdf))
.PHONY: sdf
sdf: $(SDF_FILES)

$(SDF_DIR)/layout.hash: FORCE
	@mkdir -p $(@D)
	@sha256sum $(FLOW_DIR)/6_eco.odb $(FLOW_DIR)/6_eco.spef | cut -c1-64 > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(SDF_DIR)/view_%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	grep -v "^set_driving_cell" $< > $@

define sdf_rule
$(SDF_DIR)/rosetown_$(1)_$(2).sdf: $(SDF_DIR)/layout.hash $(SDF_DIR)/view_$(2).sdc flow/sdf.tcl flow/parasitics.tcl $(VIEW_FILES)
	CORNER=$(1) MODE=$(2) SDF_DIR=$(SDF_DIR) $$(call layout,flow/sdf.tcl,$(SDF_DIR)/rosetown_$(1)_$(2).log)
endef
$(foreach corner,$(SDF_CORNERS),$(foreach mode,$(SDF_MODES),$(eval $(call sdf_rule,$(corner),$(mode)))))

# each timing model against flat timing of the final layout at the ports, one session a view, corner and mode
MODEL_CHECK_FILES := $(foreach view,flat model,$(foreach corner,$(CORNERS), \
	$(MODES:%=$(HANDOFF_DIR)/model_check_$(view)_$(corner)_%.txt)))
.PHONY: model_check
model_check: $(HANDOFF_DIR)/model_check.rpt

model_mode = $(if $(filter $(1),$(MODEL_MODES)),$(1),func)

# flat timing reads the parasitics of the corner's func session, and the model's top the typical session's netlist
define model_check_rule
$(HANDOFF_DIR)/model_check_flat_$(1)_$(2).txt: $(HANDOFF_DIR)/rosetown_$(1)_func.lib $(HANDOFF_DIR)/view_$(2).sdc \
		flow/model_check.tcl $(VIEW_FILES)
	CORNER=$(1) MODE=$(2) VIEW=flat HANDOFF_DIR=$(HANDOFF_DIR) \
		$$(call layout,flow/model_check.tcl,$(HANDOFF_DIR)/model_check_flat_$(1)_$(2).log) || \
		{ rm -f $$@; tail -n 5 $(HANDOFF_DIR)/model_check_flat_$(1)_$(2).log; exit 1; }

$(HANDOFF_DIR)/model_check_model_$(1)_$(2).txt: $(HANDOFF_DIR)/rosetown_$(1)_$(call model_mode,$(2)).lib \
		$(HANDOFF_DIR)/rosetown_typical_func.lib $(HANDOFF_DIR)/view_$(2).sdc flow/model_check.tcl $(VIEW_FILES)
	CORNER=$(1) MODE=$(2) MODEL_MODE=$(call model_mode,$(2)) VIEW=model HANDOFF_DIR=$(HANDOFF_DIR) \
		$$(call layout,flow/model_check.tcl,$(HANDOFF_DIR)/model_check_model_$(1)_$(2).log) || \
		{ rm -f $$@; tail -n 5 $(HANDOFF_DIR)/model_check_model_$(1)_$(2).log; exit 1; }
endef
$(foreach corner,$(CORNERS),$(foreach mode,$(MODES),$(eval $(call model_check_rule,$(corner),$(mode)))))

$(HANDOFF_DIR)/model_check.rpt: $(MODEL_CHECK_FILES) flow/model_compare.py
	python3 flow/model_compare.py $(HANDOFF_DIR) --modes $(MODES) --corners $(CORNERS) > $@.new && mv $@.new $@ || \
		{ cat $@.new; rm -f $@.new; exit 1; }
	cat $@

# continuous integration: the full flow through the last repairs, its checks, and the equivalence of its netlist
ci-flow: $(FLOW_DIR)/6_eco.odb $(FLOW_DIR)/6_eco.spef flow/flow_check.tcl flow/parasitics.tcl $(VIEW_FILES)
	$(call layout,flow/flow_check.tcl,$(FLOW_DIR)/ci_flow.log) || { tail -n 20 $(FLOW_DIR)/ci_flow.log; exit 1; }
	tail -n 12 $(FLOW_DIR)/ci_flow.log
	! grep -E "\[WARNING STA-[0-9]+\] .*(not found\.|does nothing)" $(FLOW_DIR)/ci_flow.log
	$(MAKE) equivalence EQ_NETLIST=$(FLOW_DIR)/6_eco.v

include tools/equivalence.mk

$(FLOW_DIR)/5_2_route.v: $(FLOW_DIR)/5_2_route.odb
$(FLOW_DIR)/6_eco.v: $(FLOW_DIR)/6_eco.odb

# formal checks of the clock gates: each proof, then the same proof on a copy with one enable term dropped, which must
# fail
FORMAL_DIR ?= $(ROOT)/build/formal
FORMAL_SPECS := spy_gates list_gates bist_bus
.PHONY: formal
formal:
	mkdir -p $(FORMAL_DIR)
	sed 's/ | read_pending | / | /' rtl/spy_buffer.sv > $(FORMAL_DIR)/spy_buffer_dropped.sv
	sed 's/(bist_bus\[14\] | bist_active)/(bist_bus[14])/' rtl/list_buffer.sv > $(FORMAL_DIR)/list_buffer_dropped.sv
	sed 's/ || (phase == TRAIL)//' rtl/mbist.sv > $(FORMAL_DIR)/mbist_dropped.sv
	! cmp -s rtl/spy_buffer.sv $(FORMAL_DIR)/spy_buffer_dropped.sv
	! cmp -s rtl/list_buffer.sv $(FORMAL_DIR)/list_buffer_dropped.sv
	! cmp -s rtl/mbist.sv $(FORMAL_DIR)/mbist_dropped.sv
	for spec in $(FORMAL_SPECS); do \
		FORMAL_DIR=$(FORMAL_DIR) $(PIN) sby -f -j $(THREADS) --prefix $(FORMAL_DIR)/$$spec tests/formal/$$spec.sby || exit 1; \
	done

# own checks, simulations on the netlist, sign-off and continuous integration
include signoff/checks.mk
include tools/sim.mk
include signoff/signoff.mk
include flow/reports.mk
include flow/fill_timing.mk
