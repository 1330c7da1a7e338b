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

.PHONY: checks check_floorplan check_current_density check_tm2_spacing check_trunk_width check_spares
checks: check_floorplan check_current_density check_tm2_spacing check_trunk_width check_spares

check_floorplan:
	$(call own_check,ROOT=$(ROOT) PLACED_DEF=$(PLACED_DEF) SCAN_CHAINS=$(SCAN_CHAINS) CHAIN_FILE=$(CHAIN_FILE),signoff/checks/floorplan.tcl,floorplan)

check_trunk_width:
	$(call own_check,ROOT=$(ROOT) ROUTED_DEF=$(ROUTED_DEF) TAPER_LIMIT_UM=$(TAPER_LIMIT_UM),signoff/checks/trunk_width.tcl,trunk_width)

check_spares:
	$(call own_check,ROOT=$(ROOT) ROUTED_DEF=$(ROUTED_DEF) SPARE_PLAN=$(SPARE_PLAN),signoff/checks/spares.tcl,spares)

check_current_density:
	@$(PIN) python3 signoff/checks/current_density.py --def $(SIGNOFF_DEF) \
		--technology $(PLATFORM_LEF)/sg13g2_tech.lef \
		--lef $(addprefix $(PLATFORM_LEF)/,sg13g2_stdcell.lef sg13g2_io.lef bondpad_70x70.lef \
			RM_IHPSG13_1P_256x48_c2_bm_bist.lef RM_IHPSG13_1P_256x64_c2_bm_bist.lef) \
		--current VDD=$(SIGNOFF_OUT)/ir/VDD.current.csv VSS=$(SIGNOFF_OUT)/ir/VSS.current.csv

check_tm2_spacing:
	@$(PIN) $(KLAYOUT_PYTHON) signoff/checks/tm2_spacing.py $(FINAL_GDS)
