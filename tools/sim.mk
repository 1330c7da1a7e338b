# simulation checks on the netlists
SIM_DIR ?= $(ROOT)/build/simchecks
SIM_SYNTH_NETLIST ?= $(FLOW_DIR)/synth.v
SIM_FINAL_DEF ?= $(FLOW_DIR)/6_final.def
SIM_FINAL_SPEF ?= $(FLOW_DIR)/6_final.spef
SIM_SCAN_CHAINS ?= $(FLOW_DIR)/scan_chains.txt
SIM_THREADS ?= 4
SIM_SEED ?= 1
SIM_DESIGN ?= design.json

# four-state runs from X on the kit's cell models, with no delays
SIM_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_MODELS = $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(SIM_KIT)/sg13g2_io/verilog/sg13g2_io.v $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
	$(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	$(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# sources and options, then the log, which ends with the exit status
gate_sim = $(PIN) poppy sim -nospecify +define+FUNCTIONAL --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
	--seed $(SIM_SEED) $(SIM_MODELS) $(1) > $(2) 2>&1; echo "exit status $$?" >> $(2)

.PHONY: simchecks sim_netlist reset_x scan_shift bist_run idle_power timing_sims bist_timing scan_timing FORCE
FORCE:

simchecks:
	@status=0; \
	for check in reset_x scan_shift bist_run idle_power; do \
		$(MAKE) -s -f $(firstword $(MAKEFILE_LIST)) $$check || status=1; \
	done; \
	exit $$status

# final netlist, written again whenever the final layout changes or is missing
sim_netlist: $(SIM_DIR)/final.v

# the layout is read as it stands and never rebuilt from here, so the checks can run beside the flow
$(SIM_DIR)/final.v: FORCE
	@mkdir -p $(@D)
	@test -f $(SIM_FINAL_DEF) || echo "sim_netlist: no final layout $(SIM_FINAL_DEF)"
	@sha256sum $(SIM_FINAL_DEF) signoff/checks/final_netlist.tcl 2>/dev/null | cut -c1-64 > $@.hash.new
	@if test -f $@ && cmp -s $@.hash.new $@.hash; then rm -f $@.hash.new; else \
		rm -f $@ $@.hash; \
		DEF=$(SIM_FINAL_DEF) NETLIST=$@ ROOT=$(ROOT) $(PIN) openroad -no_init -exit signoff/checks/final_netlist.tcl \
			> $(SIM_DIR)/final_netlist.log 2>&1 && mv $@.hash.new $@.hash || \
			echo "sim_netlist: no netlist from $(SIM_FINAL_DEF)"; \
	fi

# no control output unknown after reset, synthesized and final netlists
reset_x: $(SIM_DIR)/final.v
	@mkdir -p $(SIM_DIR)/reset_x
	@$(call gate_sim,$(SIM_SYNTH_NETLIST) signoff/checks/reset_x_tb.sv --top reset_x_tb,$(SIM_DIR)/reset_x/synth.log)
	@$(call gate_sim,$(SIM_DIR)/final.v signoff/checks/reset_x_tb.sv --top reset_x_tb,$(SIM_DIR)/reset_x/final.log)
	@tclsh signoff/checks/reset_x.tcl $(SIM_DIR)/reset_x/synth.log $(SIM_DIR)/reset_x/final.log

# every chain shifts 0101 and 1010 through in its own length, final netlist
scan_shift: $(SIM_DIR)/final.v
	@mkdir -p $(SIM_DIR)/scan_shift
	@tclsh signoff/checks/scan_lengths.tcl $(SIM_SCAN_CHAINS) > $(SIM_DIR)/scan_shift/lengths.f || true
	@$(call gate_sim,$(SIM_DIR)/final.v signoff/checks/scan_shift_tb.sv --top scan_shift_tb \
		-f $(SIM_DIR)/scan_shift/lengths.f,$(SIM_DIR)/scan_shift/final.log)
	@tclsh signoff/checks/scan_shift.tcl $(SIM_DIR)/scan_shift/final.log

# memory BIST through the TAP, final netlist
bist_run: $(SIM_DIR)/final.v
	@mkdir -p $(SIM_DIR)/bist_run
	@$(call gate_sim,$(SIM_DIR)/final.v signoff/checks/bist_run_tb.sv --top bist_run_tb,$(SIM_DIR)/bist_run/final.log)
	@tclsh signoff/checks/bist_run.tcl $(SIM_DIR)/bist_run/final.log

# standard-cell power in the idle window against the workload, final netlist
# A first run of each test finds its window and a second run with the same seed writes the activity of that window
# alone, because the simulator takes the start of its activity file only on the command line.
SIM_POWER_DIR := $(SIM_DIR)/idle_power
SIM_BENCH := -f $(SIM_POWER_DIR)/bench.f signoff/checks/power_window.sv --top power_window

# plusargs of the idle runs alone, such as +idle_gate_open for a bad input
IDLE_POWER_ARGS ?=

idle_power: $(SIM_DIR)/final.v
	@rm -rf $(SIM_POWER_DIR)
	@mkdir -p $(SIM_POWER_DIR)
	@tclsh signoff/checks/bench_files.tcl $(SIM_DESIGN) > $(SIM_POWER_DIR)/bench.f || true
	@for window in idle workload; do \
		args=; [ $$window = idle ] && args="$(IDLE_POWER_ARGS)"; \
		$(call gate_sim,$(SIM_DIR)/final.v $(SIM_BENCH) +test=$$window $$args,$(SIM_POWER_DIR)/$${window}_first.log); \
		tclsh signoff/checks/activity_window.tcl $$window $(SIM_POWER_DIR)/$${window}_first.log \
			> $(SIM_POWER_DIR)/$$window.window || continue; \
		read from to < $(SIM_POWER_DIR)/$$window.window; \
		$(call gate_sim,$(SIM_DIR)/final.v $(SIM_BENCH) +test=$$window $$args --activity $(SIM_POWER_DIR)/$$window.saif \
			--activity-scope power_window.bench.dut --activity-from $$from -timeout $$to,$(SIM_POWER_DIR)/$$window.log); \
	done
	@DEF=$(SIM_FINAL_DEF) SPEF=$(wildcard $(SIM_FINAL_SPEF)) WORK=$(SIM_POWER_DIR) ROOT=$(ROOT) $(PIN) \
		openroad -no_init -exit signoff/checks/activity_power.tcl > $(SIM_POWER_DIR)/power.log 2>&1 || true
	@tclsh signoff/checks/idle_power.tcl $(SIM_POWER_DIR)

# memory BIST and scan capture with the final layout's delays, at the slow and fast corners
TIMING_CORNERS := slow fast
SCAN_PATTERNS ?= 2

# an SDF applied after the layout's own at both corners, such as a bad input
TIMING_EXTRA_SDF ?=

# The slow corner takes the late values and the fast corner the early ones. Negative limits act, and a violation makes
# its register unknown, as the kit's models intend.
timing_values = $(if $(filter slow,$(1)),max,min)
timing_sim = $(PIN) poppy sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --seed $(SIM_SEED) $(SIM_MODELS) \
	$(1) -sdf $(call timing_values,$(2)):$(strip $(3))=$(strip $(4)) \
	$(if $(TIMING_EXTRA_SDF),-sdf $(call timing_values,$(2)):$(strip $(3))=$(abspath $(TIMING_EXTRA_SDF))) \
	-sdf_port_wires -neg_tchk -tchk_xgen -tchk_report $(5).tchk > $(5).log 2>&1; echo "exit status $$?" >> $(5).log

timing_sims:
	@status=0; \
	for check in bist_timing scan_timing; do \
		$(MAKE) -s -f $(firstword $(MAKEFILE_LIST)) $$check || status=1; \
	done; \
	exit $$status

BIST_BENCH = signoff/checks/bist_run_tb.sv --top bist_run_tb

bist_timing: $(SIM_DIR)/final.v $(TIMING_CORNERS:%=$(SDF_DIR)/rosetown_%_bist.sdf)
	@rm -rf $(SIM_DIR)/bist_timing
	@mkdir -p $(SIM_DIR)/bist_timing
	@$(foreach corner,$(TIMING_CORNERS),$(call timing_sim,$(SIM_DIR)/final.v $(BIST_BENCH),$(corner),bist_run_tb.dut,\
		$(SDF_DIR)/rosetown_$(corner)_bist.sdf,$(SIM_DIR)/bist_timing/$(corner));)
	@tclsh tools/timing_sim.tcl bist_timing $(SIM_DIR)/bist_timing $(TIMING_CORNERS)

# the same stimulus at zero delay is the reference
SCAN_CAPTURE_BENCH = signoff/checks/scan_capture_tb.sv --top scan_capture_tb -f $(SIM_DIR)/scan_timing/lengths.f \
	+patterns=$(SCAN_PATTERNS)

scan_timing: $(SIM_DIR)/final.v $(TIMING_CORNERS:%=$(SDF_DIR)/rosetown_%_shift.sdf)
	@rm -rf $(SIM_DIR)/scan_timing
	@mkdir -p $(SIM_DIR)/scan_timing
	@tclsh signoff/checks/scan_lengths.tcl $(SIM_SCAN_CHAINS) > $(SIM_DIR)/scan_timing/lengths.f || true
	@NETLIST=$(SIM_DIR)/final.v CHAINS=$(SIM_SCAN_CHAINS) ROOT=$(ROOT) $(PIN) sta -no_init -exit \
		signoff/checks/sram_captures.tcl > $(SIM_DIR)/scan_timing/sram_captures.txt 2>&1 || true
	@$(call gate_sim,$(SIM_DIR)/final.v $(SCAN_CAPTURE_BENCH),$(SIM_DIR)/scan_timing/zero.log)
	@$(foreach corner,$(TIMING_CORNERS),$(call timing_sim,$(SIM_DIR)/final.v $(SCAN_CAPTURE_BENCH),$(corner),\
		scan_capture_tb.dut,$(SDF_DIR)/rosetown_$(corner)_shift.sdf,$(SIM_DIR)/scan_timing/$(corner));)
	@tclsh tools/timing_sim.tcl scan_timing $(SIM_DIR)/scan_timing $(TIMING_CORNERS)

# one testbench run at every lane count, outside sign-off, whose bench keeps the design's parameters
LANE_COUNTS ?= 4 5 6 7 8 9 10 11 12
LANE_TEST ?= back_to_back
LANE_DIR := $(ROOT)/build/lane_runs
LANE_MODELS = $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(SIM_KIT)/sg13g2_io/verilog/sg13g2_io.v tb/sram_models.sv

.PHONY: lane_runs
lane_runs:
	@rm -rf $(LANE_DIR)
	@mkdir -p $(LANE_DIR)
	@tclsh signoff/checks/bench_files.tcl $(SIM_DESIGN) > $(LANE_DIR)/bench.f
	@status=0; \
	for lanes in $(LANE_COUNTS); do \
		log=$(LANE_DIR)/lanes_$$lanes.log; \
		$(PIN) poppy sim +define+FUNCTIONAL +define+ROSETOWN_LANES=$$lanes --threads $(SIM_THREADS) \
			--build-threads $(SIM_THREADS) --seed $(SIM_SEED) --timescale 1ns/1ps $(LANE_MODELS) $(RTL_FILES) \
			-f $(LANE_DIR)/bench.f --top rosetown_tb +test=$(LANE_TEST) +period_ns=6.451 > $$log 2>&1; \
		if [ $$? -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q '^BENCH FAIL' $$log; then \
			echo "lane_runs: $$lanes lanes pass"; \
		else \
			echo "lane_runs: $$lanes lanes FAIL, see $$log"; status=1; \
		fi; \
	done; \
	exit $$status
