# every mode at both corners
foreach mode {func shift bist} {
    read_sdc -mode $mode $::env(ROOT)/constraints/$mode.sdc
}
foreach mode {func shift bist} {
    foreach corner {slow fast} {
        set parasitics [expr {[info exists ::corner_parasitics] ? [list -spef $corner] : {}}]
        define_scene ${mode}_$corner -mode $mode -liberty [set ${corner}_libraries] {*}$parasitics
    }
}

# behind the tree every mode's constraints are read again and its clocks propagated
if {[info exists clock_tree_built] && $clock_tree_built} {
    foreach mode {func shift bist} {
        set_mode $mode
        set_propagated_clock [all_clocks]
    }
}
set_mode func

source $platform/setRC.tcl
set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# options of the hold repair and of the repair timed with the fill that the tool hook may add
set ::hold_repair_options {}
set ::fill_repair_options {}
set hook $::env(ROOT)/tools/layout_hook.tcl
if {[file exists $hook]} { source $hook }
