# timing and electrical figures of the final layout with its metal fill in the extraction, beside sign-off's
# extraction without it
FILL_TIMING_DIR ?= $(ROOT)/build/fill_timing
FILL_REPORTS_DIR ?= $(ROOT)/build/reports/fill
FILL_THREADS ?= $(THREADS)
FILL_CPUS ?= $(CPUS)
FILL_PIN := taskset -c $(FILL_CPUS)
FILL_GDS ?= $(FLOW_DIR)/7_final.gds
FILL_DEF ?= $(FLOW_DIR)/6_final.def
FILL_BASE_SPEF ?= $(FLOW_DIR)/6_eco.spef
FILL_GROW_UM ?= 0
SETUP_MARGIN_NS ?= 0.05
HOLD_MARGIN_NS ?= 0
CLOCK_SLEW_PS ?=
FILL_CORNERS := slow fast typical
FILL_TIMING_FILES := flow/fill_timing.tcl flow/parasitics.tcl $(SDC_FILES)

.PHONY: fill_timing

# The layout is read as it stands, through the content hash of its files, so that this target starts no flow stage.
# Only sign-off's extraction of the last ECO stage is made where a fresh build has not made it yet.
$(FILL_TIMING_DIR)/layout.hash: FORCE | $(FILL_BASE_SPEF)
	@mkdir -p $(@D)
	@for file in $(FILL_GDS) $(FILL_DEF) $(FILL_BASE_SPEF); do \
		test -f $$file || { echo "fill_timing: no $$file"; exit 1; }; \
	done
	@sha256sum $(FILL_GDS) $(FILL_DEF) $(FILL_BASE_SPEF) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(FILL_TIMING_DIR)/fill.options: FORCE
	@mkdir -p $(@D)
	@echo "grow $(FILL_GROW_UM)" > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

# the fill pieces of Metal1 to Metal5 from the stream, on a grounded special net of a copy of the final DEF
$(FILL_TIMING_DIR)/fill.def: $(FILL_TIMING_DIR)/layout.hash $(FILL_TIMING_DIR)/fill.options flow/fill_extract.py
	$(FILL_PIN) python3 flow/fill_extract.py $(FILL_GDS) $(FILL_DEF) $@ --form ground --grow $(FILL_GROW_UM) \
		> $(FILL_TIMING_DIR)/fill_def.log 2>&1 || { tail -n 5 $(FILL_TIMING_DIR)/fill_def.log; rm -f $@; exit 1; }

# extraction as sign-off makes it
$(FILL_TIMING_DIR)/fill.spef: $(FILL_TIMING_DIR)/fill.def flow/extract.tcl
	DEF=$< SPEF=$@ $(FILL_PIN) openroad -no_init -threads $(FILL_THREADS) -exit flow/extract.tcl \
		> $(FILL_TIMING_DIR)/fill_extract.log 2>&1 || { tail -n 5 $(FILL_TIMING_DIR)/fill_extract.log; rm -f $@; exit 1; }
	! grep -m 5 "ODB-0465" $(FILL_TIMING_DIR)/fill_extract.log || { rm -f $@; exit 1; }

# one corner a session, every mode in it
define fill_timing_rule
$(FILL_TIMING_DIR)/$(1)/$(2).txt: $(FILL_TIMING_DIR)/layout.hash $(4) $(FILL_TIMING_FILES)
	@mkdir -p $$(@D)
	ROOT=$(ROOT) CORNER=$(2) DEF=$(FILL_DEF) SPEF=$(3) FIGURES=$$@.new $(FILL_PIN) openroad -no_init \
		-threads $(FILL_THREADS) -exit flow/fill_timing.tcl > $(FILL_TIMING_DIR)/$(1)/$(2).log 2>&1 || \
		{ tail -n 5 $(FILL_TIMING_DIR)/$(1)/$(2).log; exit 1; }
	mv $$@.new $$@
endef
$(foreach corner,$(FILL_CORNERS),$(eval $(call fill_timing_rule,without,$(corner),$(FILL_BASE_SPEF))))
$(foreach corner,$(FILL_CORNERS),$(eval $(call fill_timing_rule,with,$(corner),$(FILL_TIMING_DIR)/fill.spef,\
	$(FILL_TIMING_DIR)/fill.spef)))

fill_timing: $(FILL_CORNERS:%=$(FILL_TIMING_DIR)/without/%.txt) $(FILL_CORNERS:%=$(FILL_TIMING_DIR)/with/%.txt) \
		flow/fill_report.py
	$(FILL_PIN) python3 flow/fill_report.py --without $(FILL_TIMING_DIR)/without --with $(FILL_TIMING_DIR)/with \
		--without-spef $(FILL_BASE_SPEF) --with-spef $(FILL_TIMING_DIR)/fill.spef \
		--setup-margin $(SETUP_MARGIN_NS) --hold-margin $(HOLD_MARGIN_NS) \
		$(if $(CLOCK_SLEW_PS),--clock-slew-ps $(CLOCK_SLEW_PS)) \
		--inputs $(FILL_GDS) $(FILL_DEF) $(FILL_BASE_SPEF) $(FILL_TIMING_DIR)/fill.spef $(SDC_FILES) \
		--recorded $(FILL_TIMING_DIR)/layout.hash --output $(FILL_REPORTS_DIR)/fill_timing.rpt

# slew at every pin of the clock networks, at each corner and in each mode, with the fill in the extraction
CLOCK_SLEW_BAR_PS ?= 150
CLOCK_SLEW_FILES := flow/clock_slew.tcl flow/clock_trunks.tcl flow/parasitics.tcl $(SDC_FILES)

.PHONY: clock_slew

$(FILL_TIMING_DIR)/clock_slew/%.txt: $(FILL_TIMING_DIR)/layout.hash $(FILL_TIMING_DIR)/fill.spef $(CLOCK_SLEW_FILES)
	@mkdir -p $(@D)
	ROOT=$(ROOT) CORNER=$* DEF=$(FILL_DEF) SPEF=$(FILL_TIMING_DIR)/fill.spef FIGURES=$@ $(FILL_PIN) openroad -no_init \
		-threads $(FILL_THREADS) -exit flow/clock_slew.tcl > $(FILL_TIMING_DIR)/clock_slew/$*.log 2>&1 || \
		{ tail -n 5 $(FILL_TIMING_DIR)/clock_slew/$*.log; exit 1; }

clock_slew: $(FILL_CORNERS:%=$(FILL_TIMING_DIR)/clock_slew/%.txt) flow/clock_slew_report.py
	$(FILL_PIN) python3 flow/clock_slew_report.py --figures $(FILL_TIMING_DIR)/clock_slew \
		--spef $(FILL_TIMING_DIR)/fill.spef --bar-ps $(CLOCK_SLEW_BAR_PS) \
		--inputs $(FILL_GDS) $(FILL_DEF) $(FILL_BASE_SPEF) $(FILL_TIMING_DIR)/fill.spef $(SDC_FILES) \
		--recorded $(FILL_TIMING_DIR)/layout.hash --output $(FILL_REPORTS_DIR)/clock_slew.rpt
