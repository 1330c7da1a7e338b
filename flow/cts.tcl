source $::env(ROOT)/flow/libraries.tcl

read_db $::env(FLOW_DIR)/3_3_place.odb
source $::env(ROOT)/flow/modes.tcl
estimate_parasitics -placement

# clock trees
# the kit's fanout limit of 8 binds the clock cells too, so clusters hold eight sinks at most. The trees get no rule
# of their own here, because the double-width rule goes on the ungated nets alone below
# long hops between tree cells keep the ungated trunk short: at 150 um the tree took 5,709 cells and 3.6 ns of latency,
# most of it in delay chains ahead of the clock gates, which run in idle; at 800 um it took 2,989 and 2.5 ns
clock_tree_synthesis -sink_clustering_size 8 -distance_between_buffers 800 -max_skew 0.3 -apply_ndr none

# constraints again behind the tree, with propagated clocks in every mode
foreach mode {func shift bist} {
    read_sdc -mode $mode $::env(ROOT)/constraints/$mode.sdc
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_mode func

# clock gates at the far ends of long tree wires
# the tree builder bounds slew at register pins alone, while sign-off holds every clock pin to 150 ps at the typical
# corner, so a gate whose clock pin reads over 120 ps at the slow corner gets a buffer of its own beside it
estimate_parasitics -placement
set gate_feeds {}
foreach pin [get_pins -hierarchical */CLK] {
    set cell [get_cells -of_objects $pin]
    if {![regexp {^sg13g2_s?lgcp_} [get_property $cell ref_name]]} continue
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew eq "INF" || $slew <= 0.12} continue
    set location [lmap value [[[ord::get_db_block] findInst [get_full_name $cell]] getLocation] {
        ord::dbu_to_microns $value
    }]
    lappend gate_feeds [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pin -location $location \
        -buffer_name clock_gate_feed -net_name clock_gate_feed]
}
puts "clock gate feeds: [llength $gate_feeds] buffers"

# clock trunks at twice the minimum width and spacing
# every ungated net on a path from a clock pad through buffers, inverters and the test clock mux to the clock pin of
# a clock gate. Leaf nets to registers and macros keep the default rule
create_ndr -name clock_trunk -width *2 -spacing *2
source $::env(ROOT)/flow/clock_trunks.tcl
set trunk_nets [clock_trunk_nets]
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "clock trunks: [llength $trunk_nets] nets at double width and spacing"
write_db $::env(FLOW_DIR)/4_1_cts_tree.odb

# input hold
# the input buses and the TAP are timed against their clocks at the pins, and their capture registers see those clocks
# behind the tree (up to 3.4 ns in mode shift at the slow corner, through the test clock mux), so delay cells follow
# each input pad until its paths meet hold with the margin below. Hold repair does not pad these nets itself
proc hold_slack {pin} {
    set worst {}
    foreach scene {func_slow func_fast shift_slow shift_fast bist_slow bist_fast} {
        sta::with_output_to_variable text {
            report_checks -scenes $scene -path_delay min -through $pin -format end -group_path_count 1
        }
        foreach {line slack} [regexp -all -inline -line {(-?[0-9.]+) \((?:MET|VIOLATED)\)$} $text] {
            if {$worst eq "" || $slack < $worst} { set worst $slack }
        }
    }
    return $worst
}

estimate_parasitics -placement
set hold_margin 0.1
set delay_cells {}
foreach port [get_ports -filter "direction == input"] {
    set pad [get_cells -of_objects [get_nets -of_objects $port] -filter "ref_name == sg13g2_IOPadIn"]
    if {[llength $pad] != 1} continue
    set output [get_pins -of_objects $pad -filter "lib_pin_name == p2c"]
    set net [get_full_name [get_nets -of_objects $output]]
    for {set round 0} {$round < 4} {incr round} {
        set slack [hold_slack $output]
        if {$slack eq "" || $slack >= $hold_margin} break
        for {set cell 0} {$cell < ceil(($hold_margin - $slack) / 0.5)} {incr cell} {
            lappend delay_cells [insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net $net -buffer_name input_delay \
                -net_name input_delay]
        }
    }
}
if {[llength $delay_cells]} { set_dont_touch $delay_cells }
puts "input hold: [llength $delay_cells] delay cells"

# sram read capture
source $::env(ROOT)/flow/useful_skew.tcl
delay_sram_captures 0.2 0.3 6

# the tree is held as built
# timing repair would otherwise resize and buffer clock nets for skew, which doubled the cells ahead of the gates
lassign [clock_network] clock_nets clock_cells
foreach net $clock_nets { $net setDoNotTouch 1 }
foreach inst $clock_cells { $inst setDoNotTouch 1 }
puts "clock network held: [llength $clock_nets] nets, [llength $clock_cells] cells"

# setup, then hold at both corners
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05 -skip_last_gasp
write_db $::env(FLOW_DIR)/4_2_cts_setup.odb
source $::env(ROOT)/flow/hold_padding.tcl
raise_sram_hold_margin
repair_timing -hold -hold_margin 0.05
pad_hold_ends 0.05
detailed_placement
check_placement -verbose

write_db $::env(FLOW_DIR)/4_cts.odb
write_def $::env(FLOW_DIR)/4_cts.def
