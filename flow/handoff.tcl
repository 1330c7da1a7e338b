set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner $::env(CORNER)
set mode $::env(MODE)
set handoff $::env(HANDOFF_DIR)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
read_lef $platform/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef
read_lef $platform/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef

# one corner and one mode a session
# with several corners loaded, a view takes the slow corner's clock to output at the fast one
source $::env(ROOT)/flow/views.tcl
read_corner_views $corner

read_db $::env(FLOW_DIR)/6_eco.odb

# the mode's constraints without the board's driving cell, which would count into every arc of the view
read_sdc $handoff/view_$mode.sdc
set_propagated_clock [all_clocks]

# sign-off's extraction of the final layout, at this corner's capacitance
# The func session keeps its copy as the corner's parasitics view.
source $::env(ROOT)/flow/parasitics.tcl
if {$mode eq "func"} {
    set spef $handoff/rosetown_$corner.spef
} else {
    set spef $handoff/rosetown_${corner}_$mode.spef
}
scaled_spef $::env(FLOW_DIR)/6_eco.spef $spef [dict get {slow 1.12 typical 1.0 fast 0.88} $corner]
read_spef $spef
if {$mode ne "func"} {
    file delete $spef
}

write_timing_model -library_name rosetown_${corner}_$mode $handoff/model_writer_${corner}_$mode.lib

# forwarded clock as a data output
# The writer gives no arc to the pin of a generated clock, so a second model is written with tx_clk taken as data
# launched by core_clk. Only its tx_clk arcs are kept.
delete_generated_clock [get_clocks tx_clk]
set_output_delay 0.0 -clock core_clk [get_ports tx_clk]
write_timing_model -library_name rosetown_${corner}_$mode $handoff/model_forwarded_${corner}_$mode.lib

# abstract and netlist once
if {$corner eq "typical" && $mode eq "func"} {
    write_abstract_lef $handoff/rosetown.lef
    write_verilog $handoff/rosetown.v
}
