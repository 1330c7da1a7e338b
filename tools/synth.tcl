set root $env(ROOT)
set out $env(SYNTH_DIR)
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref

# libraries: the slow corner of the one set of views (flow/views.mk), macros last
if {![info exists env(VIEWS_SLOW)] || [llength $env(VIEWS_SLOW)] != 4} {
    error "VIEWS_SLOW is not set: run through make, which takes the views from flow/views.mk"
}
foreach library $env(VIEWS_SLOW) {
    read_liberty $library
}

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef

set_thread_count $env(THREADS)

# cells the mapper may not pick
# pads are instantiated only in the chip top, and the mapper would otherwise take input pads for buffers
set_dont_use {sg13g2_IOPad* sg13g2_Corner sg13g2_Filler* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# registers as written
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# units kept apart only for counting
if {[info exists env(SYNTH_KEEP)] && $env(SYNTH_KEEP) ne ""} {
    set_keep_hierarchy -ports {*}$env(SYNTH_KEEP)
}

read_rtl -top rosetown -parameter NUM_LANES=$env(NUM_LANES) {*}$env(RTL_FILES)
read_sdc $root/constraints/func.sdc

synthesize -stages $out/stages
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_design_area >> $out/results.txt
write_netlist $out/synth.v
