source $::env(ROOT)/flow/libraries.tcl

# last round, timed with the metal fill of a draft stream of the stage before it
# The fill took 0.10 ns of setup from release 1.5's layout and put two clock nets over 150 ps, which the rounds
# without it could not see. Cells and wires move little here, so the draft's fill stands for the final one.
set from $::env(FLOW_DIR)/$::env(ECO_FROM)
set to $::env(FLOW_DIR)/$::env(ECO_TO)
read_db $from.odb
set clock_tree_built 1

source $::env(ROOT)/flow/parasitics.tcl
read_corner_parasitics $::env(FILL_SPEF)
source $::env(ROOT)/flow/modes.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set hook $::env(ROOT)/tools/eco_hook.tcl
if {[file exists $hook]} { source $hook }

source $::env(ROOT)/flow/clock_trunks.tcl
source $::env(ROOT)/flow/clock_distribution.tcl
source $::env(ROOT)/flow/clock_repeaters.tcl

proc worst {delay} {
    sta::with_output_to_variable text { report_worst_slack -$delay -digits 3 }
    if {![regexp {(-?[0-9.]+)\s*$} $text -> slack]} { error "no worst slack in: $text" }
    return $slack
}

# 0.08 ns of setup in hand for the routes of the repaired nets, against the bar of 0.05 ns with the fill, and
# 145 ps on clock pins against the limit of 150 ps
set setup_aim 0.08
set clock_aim 0.145
set setup [worst max]
set hold [worst min]
set slow_routes [slow_clock_nets $clock_aim]
puts "with the fill: setup $setup ns, hold $hold ns, [llength $slow_routes] clock nets over $clock_aim ns"
foreach item $slow_routes {
    lassign $item net driver slowest slew
    puts "  [$net getName] [format %.1f [expr {$slew * 1000}]] ps at [$slowest getName]"
}

if {$setup < $setup_aim || $hold < 0 || [llength $slow_routes]} {
    remove_fillers
    global_route -start_incremental

    # clock nets: a short one gets its driver one size up, a long one a repeater on its route
    # A larger driver barely moves the far end of a long route, whose wire sets the slew: on release 1.5's layout the
    # 933 um tap_tck hop read 162 ps behind sg13g2_buf_16, against 186 ps behind sg13g2_buf_8. The timing here
    # estimates a changed net from its global route, so a change is not judged again in this round
    set sizes {1 2 4 8 16}
    foreach item $slow_routes {
        lassign $item net driver slowest slew
        set inst [$driver getInst]
        set length [ord::dbu_to_microns [[$net getWire] getLength]]
        if {$length < 400 && [regexp {^sg13g2_(buf|inv)_(\d+)$} [[$inst getMaster] getName] -> kind size] && $size < 16} {
            set dont_touch [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            $inst swapMaster [[ord::get_db] findMaster sg13g2_${kind}_[lindex $sizes [expr {[lsearch $sizes $size] + 1}]]]
            $inst setDoNotTouch $dont_touch
            puts "clock driver [$inst getName] on [format %.0f $length] um sized to [[$inst getMaster] getName]"
        } else {
            route_repeater $net $driver $slowest sg13g2_buf_16
        }
    }

    set extra [expr {[info exists ::fill_repair_options] ? $::fill_repair_options : {}}]
    repair_timing -setup -setup_margin $setup_aim {*}$extra
    repair_timing -hold -hold_margin 0.05 {*}$::hold_repair_options
    detailed_placement
    global_route -end_incremental
    check_clock_trunks
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    detailed_route -output_drc ${to}_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 1
    check_antennas
}

source $::env(ROOT)/flow/trunk_tapers.tcl
widen_trunk_tapers $::env(TAPER_LIMIT_UM)

write_db $to.odb
write_def $to.def
write_verilog $to.v
