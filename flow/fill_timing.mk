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
FILL_TIMING_FILES := flow/fill_timing.tcl flow/parasitics.tcl $(SDC_FILES) $(VIEW_FILES)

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
# A clock pad's own output net is held to the pad cell's Liberty transition at its load, plus a wire allowance, since
# the kit's input pad drives no faster than about 186 ps at the slow corner.
CLOCK_SLEW_BAR_PS ?= 150
CLOCK_PAD_WIRE_PS ?= 10
CLOCK_SLEW_FILES := flow/clock_slew.tcl flow/clock_trunks.tcl flow/parasitics.tcl $(SDC_FILES) $(VIEW_FILES)
CLOCK_SLEW_REPORT = $(FILL_PIN) python3 flow/clock_slew_report.py --bar-ps $(CLOCK_SLEW_BAR_PS) \
	--pad-wire-ps $(CLOCK_PAD_WIRE_PS)

.PHONY: clock_slew clock_slew_pad_test

$(FILL_TIMING_DIR)/clock_slew/%.txt: $(FILL_TIMING_DIR)/layout.hash $(FILL_TIMING_DIR)/fill.spef $(CLOCK_SLEW_FILES)
	@mkdir -p $(@D)
	ROOT=$(ROOT) CORNER=$* DEF=$(FILL_DEF) SPEF=$(FILL_TIMING_DIR)/fill.spef FIGURES=$@ $(FILL_PIN) openroad -no_init \
		-threads $(FILL_THREADS) -exit flow/clock_slew.tcl > $(FILL_TIMING_DIR)/clock_slew/$*.log 2>&1 || \
		{ tail -n 5 $(FILL_TIMING_DIR)/clock_slew/$*.log; exit 1; }

clock_slew: $(FILL_CORNERS:%=$(FILL_TIMING_DIR)/clock_slew/%.txt) flow/clock_slew_report.py $(VIEW_FILES)
	$(CLOCK_SLEW_REPORT) --figures $(FILL_TIMING_DIR)/clock_slew --spef $(FILL_TIMING_DIR)/fill.spef \
		--inputs $(FILL_GDS) $(FILL_DEF) $(FILL_BASE_SPEF) $(FILL_TIMING_DIR)/fill.spef $(SDC_FILES) \
		--recorded $(FILL_TIMING_DIR)/layout.hash --output $(FILL_REPORTS_DIR)/clock_slew.rpt

# the pad check must fail at the slow corner on a copy of the layout whose core_clk feed buffer is moved 150 um into
# the core, with the wire that the tap_tck pad net had at release 1.2
CLOCK_PAD_TEST_DIR ?= $(FILL_TIMING_DIR)/pad_test
clock_slew_pad_test: $(FILL_TIMING_DIR)/fill.spef
	mkdir -p $(CLOCK_PAD_TEST_DIR)/figures
	$(FILL_PIN) python3 tests/cases/clock_pad_far.py $(FILL_DEF) $(FILL_TIMING_DIR)/fill.spef \
		tests/cases/clock_pad_far.spef $(CLOCK_PAD_TEST_DIR)/far.def $(CLOCK_PAD_TEST_DIR)/far.spef \
		--clock core_clk --move 0 150
	ROOT=$(ROOT) CORNER=slow DEF=$(CLOCK_PAD_TEST_DIR)/far.def SPEF=$(CLOCK_PAD_TEST_DIR)/far.spef \
		FIGURES=$(CLOCK_PAD_TEST_DIR)/figures/slow.txt $(FILL_PIN) openroad -no_init -threads $(FILL_THREADS) -exit \
		flow/clock_slew.tcl > $(CLOCK_PAD_TEST_DIR)/figures/slow.log 2>&1 || \
		{ tail -n 5 $(CLOCK_PAD_TEST_DIR)/figures/slow.log; exit 1; }
	$(CLOCK_SLEW_REPORT) --figures $(CLOCK_PAD_TEST_DIR)/figures --spef $(CLOCK_PAD_TEST_DIR)/far.spef --corners slow \
		--output $(CLOCK_PAD_TEST_DIR)/clock_slew.rpt > /dev/null; \
		status=$$?; sed -n '/^clock pad output nets/,/^$$/p' $(CLOCK_PAD_TEST_DIR)/clock_slew.rpt; \
		grep "clock pad core_clk" $(CLOCK_PAD_TEST_DIR)/clock_slew.rpt; \
		test $$status -eq 1 && grep -q "^OVER slow func: clock pad core_clk:" $(CLOCK_PAD_TEST_DIR)/clock_slew.rpt
	rm -f $(CLOCK_PAD_TEST_DIR)/far.def $(CLOCK_PAD_TEST_DIR)/far.spef
