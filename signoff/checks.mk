CHECKS_DIR ?= $(ROOT)/build/checks
PLACED_DEF ?= $(FLOW_DIR)/3_3_place.def
# the default-width steps that the router takes into a clock pin
TAPER_LIMIT_UM ?= 2.0
ROUTED_DEF ?= $(FLOW_DIR)/6_final.def
FINAL_GDS ?= $(FLOW_DIR)/rosetown.gds
SIGNOFF_OUT ?= $(ROOT)/build/signoff/rosetown
SIGNOFF_DEF ?= $(ROUTED_DEF)
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
CHAIN_FILE ?= $(FLOW_DIR)/scan_chains.txt
SPARE_PLAN ?= $(FLOW_DIR)/spares.csv
SPARE_PLAN_COMMITTED ?= flow/spares_plan.csv
PLATFORM_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef

# chains are demanded once the flow has a stitching stage
SCAN_CHAINS ?= $(if $(wildcard $(ROOT)/flow/scan_stitch.tcl),required,reported)

# verdict and detail lines only; a run that gives no verdict fails
define own_check
	@mkdir -p $(CHECKS_DIR)
	@$(1) $(PIN) openroad -no_init -exit $(2) > $(CHECKS_DIR)/$(3).log 2>&1; status=$$?; \
		grep -E '^(CHECK |    )' $(CHECKS_DIR)/$(3).log; \
		grep -q '^CHECK ' $(CHECKS_DIR)/$(3).log || { echo "CHECK $(3) FAIL none - (no verdict; see $(CHECKS_DIR)/$(3).log)"; status=1; }; \
		exit $$status
endef

.PHONY: checks check_floorplan check_current_density check_tm2_spacing check_trunk_width check_spares \
	check_pad_ring_drc check_extra_rules
checks: check_floorplan check_current_density check_tm2_spacing check_trunk_width check_spares check_pad_ring_drc \
	check_extra_rules

# utilization is read from the final layout, the other items from the placed design
check_floorplan: $(ROUTED_DEF)
	$(call own_check,ROOT=$(ROOT) PLACED_DEF=$(PLACED_DEF) ROUTED_DEF=$(ROUTED_DEF) SCAN_CHAINS=$(SCAN_CHAINS) \
		CHAIN_FILE=$(CHAIN_FILE),signoff/checks/floorplan.tcl,floorplan)

# continuous integration holds the placed design to the floorplan targets, utilization included
.PHONY: check_floorplan_placed
check_floorplan_placed: $(PLACED_DEF)
	$(call own_check,ROOT=$(ROOT) PLACED_DEF=$(PLACED_DEF) ROUTED_DEF=$(PLACED_DEF) SCAN_CHAINS=$(SCAN_CHAINS) \
		CHAIN_FILE=$(CHAIN_FILE),signoff/checks/floorplan.tcl,floorplan_placed)

check_trunk_width:
	$(call own_check,ROOT=$(ROOT) ROUTED_DEF=$(ROUTED_DEF) TAPER_LIMIT_UM=$(TAPER_LIMIT_UM),signoff/checks/trunk_width.tcl,trunk_width)

check_spares:
	$(call own_check,ROOT=$(ROOT) ROUTED_DEF=$(ROUTED_DEF) SPARE_PLAN=$(SPARE_PLAN) \
		SPARE_PLAN_COMMITTED=$(SPARE_PLAN_COMMITTED),signoff/checks/spares.tcl,spares)

# the committed plan, from a build's plan and final layout as they stand, so that no flow stage is started
SPARE_PLAN_LAYOUT ?=
.PHONY: spares_plan check_spares_test
spares_plan:
	@test -n "$(SPARE_PLAN_LAYOUT)" || \
		{ echo "spares_plan: name the build, as in SPARE_PLAN_LAYOUT='release 1.2, commit 6845561'"; exit 1; }
	$(PIN) python3 flow/spares_plan.py --plan $(FLOW_DIR)/spares.csv --def $(ROUTED_DEF) --layout "$(SPARE_PLAN_LAYOUT)" \
		--output flow/spares_plan.csv

# the check must fail on a committed plan with one spare moved by a site, and on one with one tie changed, while the
# build's plan still passes
SPARES_TEST_DIR ?= $(ROOT)/build/checks/spares_test
check_spares_test:
	mkdir -p $(SPARES_TEST_DIR)
	for fault in moved tie; do \
		patch -s -o $(SPARES_TEST_DIR)/$$fault.csv flow/spares_plan.csv tests/cases/spares_plan_$$fault.patch || exit 1; \
		$(MAKE) --no-print-directory check_spares CHECKS_DIR=$(SPARES_TEST_DIR)/$$fault \
			SPARE_PLAN_COMMITTED=$(SPARES_TEST_DIR)/$$fault.csv > $(SPARES_TEST_DIR)/$$fault.log 2>&1; \
		status=$$?; cat $(SPARES_TEST_DIR)/$$fault.log; \
		test $$status -ne 0 && grep -q "^CHECK spares PASS" $(SPARES_TEST_DIR)/$$fault.log && \
			grep -q "^CHECK spares.committed FAIL 1 faults" $(SPARES_TEST_DIR)/$$fault.log || exit 1; \
	done

check_current_density:
	@$(PIN) python3 signoff/checks/current_density.py --def $(SIGNOFF_DEF) \
		--technology $(PLATFORM_LEF)/sg13g2_tech.lef \
		--lef $(addprefix $(PLATFORM_LEF)/,sg13g2_stdcell.lef sg13g2_io.lef bondpad_70x70.lef \
			RM_IHPSG13_1P_256x48_c2_bm_bist.lef RM_IHPSG13_1P_256x64_c2_bm_bist.lef) \
		--current VDD=$(SIGNOFF_OUT)/ir/VDD.current.csv VSS=$(SIGNOFF_OUT)/ir/VSS.current.csv

check_tm2_spacing:
	@$(PIN) $(KLAYOUT_PYTHON) signoff/checks/tm2_spacing.py $(FINAL_GDS)

# the kit's DRC decks where sign-off's DRC does not read: the main and extra rules on the pad ring cut out of the stream,
# where the pads abut (sign-off takes the kit's pads as black boxes), and the extra rules on the whole die, which
# sign-off leaves out on a die of this size
KIT_DRC = $(PIN) $(KLAYOUT_PYTHON) signoff/checks/kit_drc.py
check_pad_ring_drc:
	@$(KIT_DRC) $(FINAL_GDS) --name pad_ring_drc --cut ring --deck main --deck extra --jobs $(THREADS) \
		--work $(CHECKS_DIR)/pad_ring_drc

check_extra_rules:
	@$(KIT_DRC) $(FINAL_GDS) --name extra_rules --cut none --deck extra --jobs $(THREADS) \
		--work $(CHECKS_DIR)/extra_rules

# the decks' check must fail on two pads whose abutment breaks the kit's contact space, and pass with the kit's 1 um
# I/O filler between them and each with the kit's bond pad, whose own markers are noted
KIT_DRC_TEST_DIR ?= $(ROOT)/build/checks/kit_drc_test
.PHONY: check_kit_drc_test
check_kit_drc_test:
	mkdir -p $(KIT_DRC_TEST_DIR)
	$(PIN) $(KLAYOUT_PYTHON) tests/cases/pad_pair.py $(KIT_DRC_TEST_DIR)/abutted.gds sg13g2_IOPadIOVdd sg13g2_IOPadIOVss
	$(PIN) $(KLAYOUT_PYTHON) tests/cases/pad_pair.py $(KIT_DRC_TEST_DIR)/spaced.gds sg13g2_IOPadIOVdd sg13g2_IOPadIOVss \
		sg13g2_Filler200 --bond
	$(KIT_DRC) $(KIT_DRC_TEST_DIR)/abutted.gds --name kit_drc_abutted --cut none --deck main --deck extra \
		--jobs $(THREADS) --work $(KIT_DRC_TEST_DIR)/abutted > $(KIT_DRC_TEST_DIR)/abutted.log; \
		status=$$?; cat $(KIT_DRC_TEST_DIR)/abutted.log; \
		test $$status -eq 1 && grep -q "^CHECK kit_drc_abutted FAIL" $(KIT_DRC_TEST_DIR)/abutted.log && \
			grep -q "^    main Cnt.b: " $(KIT_DRC_TEST_DIR)/abutted.log
	$(KIT_DRC) $(KIT_DRC_TEST_DIR)/spaced.gds --name kit_drc_spaced --cut none --deck main --deck extra \
		--jobs $(THREADS) --work $(KIT_DRC_TEST_DIR)/spaced > $(KIT_DRC_TEST_DIR)/spaced.log; \
		status=$$?; cat $(KIT_DRC_TEST_DIR)/spaced.log; \
		test $$status -eq 0 && grep -q "^CHECK kit_drc_spaced PASS" $(KIT_DRC_TEST_DIR)/spaced.log && \
			grep -q "^    noted, not counted, the kit's bond pads on their I/O cells: .*Pad.kR" \
				$(KIT_DRC_TEST_DIR)/spaced.log
