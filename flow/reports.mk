# power, static drop and current density of the final layout at the workload's peak and in idle
REPORTS_DIR ?= $(ROOT)/build/reports/power
POWER_ODB ?= $(FLOW_DIR)/6_final.odb
POWER_DEF ?= $(FLOW_DIR)/6_final.def
POWER_SPEF ?= $(FLOW_DIR)/6_eco.spef
ACTIVITY_SIM_DIR ?= $(SIM_DIR)
PEAK_SCALE ?= 1.25
IDLE_SCALE ?= 1.0
IDLE_LIMIT_PCT ?= 15
DROP_LIMIT_PCT ?= 2
POWER_REPORT_ARGS ?=

.PHONY: power_reports

# The simulator's activity is taken from the idle power check when its netlist was written from this layout, and
# simulated again in a folder of its own otherwise.
# The simulation has a recipe line of its own, because make runs every line that calls make even in a dry run.
$(REPORTS_DIR)/work/activity.txt: FORCE
	@mkdir -p $(@D)
	@if [ -f $(ACTIVITY_SIM_DIR)/idle_power/idle_pins.saif ] && [ -f $(ACTIVITY_SIM_DIR)/idle_power/workload_pins.saif ] && \
		[ "$$(head -n 1 $(ACTIVITY_SIM_DIR)/final.v.hash 2>/dev/null)" = "$$(sha256sum < $(POWER_DEF) | cut -c1-64)" ]; \
		then echo $(ACTIVITY_SIM_DIR) > $@; else echo $(REPORTS_DIR)/sim > $@; fi
	@if [ "$$(cat $@ 2>/dev/null)" = $(REPORTS_DIR)/sim ]; then \
		echo "power_reports: simulating both windows in $(REPORTS_DIR)/sim"; \
		$(MAKE) -s -f $(firstword $(MAKEFILE_LIST)) idle_power SIM_DIR=$(REPORTS_DIR)/sim SIM_FINAL_DEF=$(POWER_DEF) \
			> $(@D)/idle_power.log 2>&1; \
	fi
	@for window in idle workload; do \
		test -f $$(cat $@)/idle_power/$${window}_pins.saif || { echo "power_reports: no $$window activity"; exit 1; }; \
	done
	@echo "power_reports: activity from $$(cat $@)/idle_power"

# power by OpenROAD's analysis, as in sign-off's power and drop checks, because the layout tool's reads flop internal
# power about a third lower on the same activity; drop and currents by the layout tool's solver, which read sign-off's
# drop within a fifth on the same instance powers
power_reports: $(REPORTS_DIR)/work/activity.txt
	@for run in workload:$(PEAK_SCALE) idle:$(IDLE_SCALE); do \
		window=$${run%%:*}; scale=$${run#*:}; work=$(REPORTS_DIR)/work/$${window}_$$scale; \
		rm -rf $$work; mkdir -p $$work; \
		ROOT=$(ROOT) WINDOW=$$window SCALE=$$scale POWER_WORK=$$work POWER_DEF=$(POWER_DEF) POWER_SPEF=$(POWER_SPEF) \
			ACTIVITY=$$(cat $<)/idle_power/$${window}_pins.saif \
			$(PIN) openroad -threads $(THREADS) -no_init -exit flow/power_analysis.tcl > $$work/power_analysis.log 2>&1 || \
			{ tail -n 5 $$work/power_analysis.log; exit 1; }; \
		SCALE=$$scale NET=both POWER_WORK=$$work POWER_ODB=$(POWER_ODB) \
			$(call layout,flow/power_grid.tcl,$$work/power_grid.log) || { tail -n 5 $$work/power_grid.log; exit 1; }; \
	done
	@$(PIN) python3 flow/power_report.py --reports $(REPORTS_DIR) \
		--peak $(REPORTS_DIR)/work/workload_$(PEAK_SCALE) --idle $(REPORTS_DIR)/work/idle_$(IDLE_SCALE) \
		--idle-limit $(IDLE_LIMIT_PCT) --drop-limit $(DROP_LIMIT_PCT) --reference $(SIGNOFF_OUT)/ir \
		--def $(POWER_DEF) --technology $(PLATFORM_LEF)/sg13g2_tech.lef \
		--lef $(addprefix $(PLATFORM_LEF)/,sg13g2_stdcell.lef sg13g2_io.lef bondpad_70x70.lef \
			RM_IHPSG13_1P_256x48_c2_bm_bist.lef RM_IHPSG13_1P_256x64_c2_bm_bist.lef) $(POWER_REPORT_ARGS)

# timing of scan capture and shift in mode shift, by class of path, on the final layout
CAPTURE_DIR ?= $(ROOT)/build/reports/capture
.PHONY: capture_report
capture_report: $(CAPTURE_DIR)/capture_slow.rpt $(CAPTURE_DIR)/capture_fast.rpt
	@cat $^

$(CAPTURE_DIR)/capture_%.rpt: $(FLOW_DIR)/6_eco.odb $(FLOW_DIR)/6_eco.spef flow/capture_report.tcl flow/parasitics.tcl $(VIEW_FILES) \
		constraints/func.sdc constraints/shift.sdc
	@mkdir -p $(@D)
	CORNER=$* STAGE=6_eco REPORT_DIR=$(CAPTURE_DIR) $(call layout,flow/capture_report.tcl,$(CAPTURE_DIR)/capture_$*.log) || \
		{ rm -f $@; tail -n 5 $(CAPTURE_DIR)/capture_$*.log; exit 1; }
	@test -s $@ || { echo "capture_report: no report for $*"; exit 1; }
