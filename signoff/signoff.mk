SIGNOFF_CONFIG := signoff/rosetown.toml
SIGNOFF_RUNS := build/signoff

.PHONY: ci ci-function ci-early signoff signoff-timing

# every landing: function checks, the back-to-back run at every lane count, the flow through detailed routing, early
# constraints, the floorplan targets and the clock gate proofs
ci: ci-function lane_runs ci-flow ci-early check_floorplan_placed formal check_kit_drc_test

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out $(SIGNOFF_RUNS)/function

ci-early: $(FLOW_DIR)/3_3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/3_3_place.def --out $(SIGNOFF_RUNS)/early

# the whole sign-off on the finished layout, then the project's own checks, timing with the metal fill among them;
# SIGNOFF_ARGS=--record renews runs/signoff.csv
SIGNOFF_ARGS ?=
signoff: gds
	status=0; signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) || status=1; \
		$(MAKE) -k checks simchecks fill_timing clock_slew || status=1; exit $$status

# timing and electrical checks alone, between layouts
signoff-timing: eco
	signoff run $(SIGNOFF_CONFIG) --only slack,electrical --out $(SIGNOFF_RUNS)/timing
