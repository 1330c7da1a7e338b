# equivalence of the last layout netlist with the RTL
# the reference is written by the synthesis tool from the RTL, and the stages of the flow's own synthesis guide the
# proof. The checker refuses inputs in its working folder and paths through links, so each job runs in the real
# build folder with its inputs one folder below
EQ_DIR = $(realpath $(FLOW_DIR))/eqcheck
EQ_NETLIST ?= $(FLOW_DIR)/6_eco.v
EQ_LIBS = $(foreach lib,$(EQ_LIBERTY),--lib $(lib))
EQ_LIBERTY = $(VIEWS_SLOW)

# two jobs: scan held off with the scan outputs (the tx_data bus) taken out of both designs, and the functional
# mode with every port compared
equivalence: $(FLOW_DIR)/synth.v $(EQ_NETLIST) tools/equivalence.mk tools/eqcheck_job.py
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	cp -r $(FLOW_DIR)/stages $(EQ_DIR)/in/stages
	$(PIN) gatesyn ref --top rosetown -G NUM_LANES=$(NUM_LANES) $(EQ_LIBS) --findings $(EQ_DIR)/in/ref_findings.txt \
		-o $(EQ_DIR)/in/ref.v $(RTL_FILES) > $(EQ_DIR)/ref.log 2>&1
	$(PIN) gatesyn ref --top rosetown -G NUM_LANES=$(NUM_LANES) $(EQ_LIBS) --remove-port tx_data \
		-o $(EQ_DIR)/in/ref_scan.v $(RTL_FILES) > $(EQ_DIR)/ref_scan.log 2>&1
	python3 tools/eqcheck_job.py $(EQ_NETLIST) $(EQ_DIR) $(EQ_LIBERTY)
	cd $(EQ_DIR) && $(PIN) eqcheck --config func.yaml > func.log 2>&1
	cd $(EQ_DIR) && $(PIN) eqcheck --config scan.yaml > scan.log 2>&1
	tail -n 3 $(EQ_DIR)/func.log $(EQ_DIR)/scan.log
