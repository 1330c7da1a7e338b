source $::env(ROOT)/flow/libraries.tcl

set stage $::env(STAGE)
read_db $::env(FLOW_DIR)/$stage.odb
set clock_tree_built [expr {![string match 3_* $stage]}]
if {$::env(PARASITICS) eq "signoff"} {
    source $::env(ROOT)/flow/parasitics.tcl
    read_corner_parasitics $::env(FLOW_DIR)/$stage.spef
}
source $::env(ROOT)/flow/modes.tcl

switch $::env(PARASITICS) {
    placement { estimate_parasitics -placement }
    global_route { estimate_parasitics -global_routing }
    extracted { extract_parasitics -for_timing -ext_model_file $platform/IHP_rcx_patterns.rules }
}

# utilization: standard cells over the core less the macros
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isCore] && ![string match sg13g2_fill_* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
set core [ord::get_db_core]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
puts [format "core %.1f x %.1f um, %.4f mm2" [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]] \
    [expr {$core_area / 1e6}]]
puts [format "macros %.4f mm2, standard cells %d, %.4f mm2" [expr {$macro_area / 1e6}] $cells [expr {$cell_area / 1e6}]]
puts [format "utilization %.1f%%" [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]

# pad ring depth: die edge to the inner edge of the I/O cells, and to the outer edge of the core ring
set die [$block getDieArea]
set pad_depth 0.0
foreach inst [$block getInsts] {
    if {![string match sg13g2_IOPad* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set depth [expr {min([$box yMax] - [$die yMin], [$die yMax] - [$box yMin], [$box xMax] - [$die xMin], [$die xMax] - [$box xMin])}]
    set pad_depth [expr {max($pad_depth, [ord::dbu_to_microns $depth])}]
}
set ring_depth [ord::dbu_to_microns [$die dx]]
foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ni {TopMetal1 TopMetal2}} continue
            if {[$wire xMax] - [$wire xMin] < [$core dx] && [$wire yMax] - [$wire yMin] < [$core dy]} continue
            set depth [expr {min([$wire xMin] - [$die xMin], [$wire yMin] - [$die yMin])}]
            set ring_depth [expr {min($ring_depth, [ord::dbu_to_microns $depth])}]
        }
    }
}
puts [format "pad stack %.1f um, core ring from %.1f um, core from %.1f um of the die edge" $pad_depth $ring_depth \
    [ord::dbu_to_microns [expr {[$core xMin] - [$die xMin]}]]]

# worst and total negative slack of one scene
proc slacks {scene delay} {
    sta::with_output_to_variable text {
        report_checks -scenes $scene -path_delay $delay -group_path_count 100000 -slack_max 0 -format end
    }
    set worst 0.0
    set total 0.0
    set count 0
    foreach {line slack} [regexp -all -inline -line {(-[0-9.]+) \(VIOLATED\)$} $text] {
        set worst [expr {min($worst, $slack)}]
        set total [expr {$total + $slack}]
        incr count
    }
    sta::with_output_to_variable text {
        report_checks -scenes $scene -path_delay $delay -group_path_count 1 -format end
    }
    set least {}
    foreach {line slack} [regexp -all -inline -line {(-?[0-9.]+) \((?:MET|VIOLATED)\)$} $text] {
        if {$least eq "" || $slack < $least} { set least $slack }
    }
    list $least $worst $total $count
}

puts "mode   corner  setup worst  wns     tns      ends   hold worst  wns     tns      ends"
foreach mode {func shift bist} {
    foreach corner {slow fast} {
        lassign [slacks ${mode}_$corner max] setup wns tns ends
        lassign [slacks ${mode}_$corner min] hold hold_wns hold_tns hold_ends
        puts [format "%-6s %-7s %-11s %-7.3f %-8.3f %-6d %-11s %-7.3f %-8.3f %-6d" $mode $corner $setup $wns $tns $ends \
            $hold $hold_wns $hold_tns $hold_ends]
    }
}

# paths and limits
foreach mode {func shift bist} {
    set_mode $mode
    foreach corner {slow fast} {
        puts "\n$mode at the $corner corner"
        report_checks -scenes ${mode}_$corner -path_delay max -group_path_count 3 -format end
        report_checks -scenes ${mode}_$corner -path_delay min -group_path_count 3 -format end
    }
}
set_mode func
report_checks -scenes func_slow -path_delay max -fields {slew capacitance fanout}
report_checks -scenes func_fast -path_delay min -fields {slew capacitance fanout}
if {$clock_tree_built} {
    report_clock_skew
    report_clock_latency
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
check_setup -verbose

# clock pins at the typical corner, where sign-off holds their slew to 150 ps
if {$clock_tree_built} {
    set parasitics [expr {[info exists ::corner_parasitics] ? {-spef typical} : {}}]
    define_scene func_typical -mode func -liberty $typical_libraries {*}$parasitics
    set over 0
    set worst 0.0
    set worst_pin ""
    foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */A_CLK]] {
        set slew [get_property $pin slew_max]
        if {$slew eq "" || $slew eq "INF"} continue
        if {$slew > 0.15} { incr over }
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
    }
    puts [format "clock pins at the typical corner: %d over 150 ps, worst %.0f ps at %s" $over [expr {$worst * 1000}] \
        $worst_pin]
}
