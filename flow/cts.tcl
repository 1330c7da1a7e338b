source $::env(ROOT)/flow/libraries.tcl

read_db $::env(FLOW_DIR)/3_3_place.odb
source $::env(ROOT)/flow/modes.tcl
estimate_parasitics -placement

# clock slew aim
# every clock pin is held to 150 ps at the slow corner with the fill, and the trees aim at 100 ps on placement
# estimates to leave room for the routes and the fill
set clock_slew_aim 0.10

# always-on distribution
# the clock pads' nets reach the clock gates, the test clock mux and the registers that no gate covers through cells
# placed by rule, and the tree builder works behind the gates and those registers' leaf cells alone
source $::env(ROOT)/flow/clock_distribution.tcl
set block [ord::get_db_block]
set tree_roots {}

set core_pad [clock_pad core_clk]
set core_output [$core_pad findITerm p2c]
lappend tree_roots {*}[build_distribution [$core_output getNet] [iterm_xy $core_output] core_clock]

set rx_pad [clock_pad rx_clk]
set rx_output [$rx_pad findITerm p2c]
set rx_mux ""
foreach iterm [[$rx_output getNet] getITerms] {
    if {[regexp {^sg13g2_mux2_} [[[$iterm getInst] getMaster] getName]]} { set rx_mux [$iterm getInst] }
}
if {$rx_mux eq ""} { error "rx_clk reaches no clock mux" }
distribution_buffer [list [$rx_mux findITerm A0]] [iterm_xy $rx_output] rx_clock_pad_feed
distribution_hops [$rx_mux findITerm A0] [iterm_xy $rx_output] rx_clock_pad_hop
lappend tree_roots {*}[build_distribution [[$rx_mux findITerm X] getNet] [iterm_xy [$rx_mux findITerm X]] rx_clock]

set tck_pad [clock_pad tap_tck]
set tck_output [$tck_pad findITerm p2c]
lappend tree_roots {*}[build_distribution [$tck_output getNet] [iterm_xy $tck_output] test_clock]

foreach inst [$block getInsts] {
    if {[regexp {^sg13g2_s?lgcp_} [[$inst getMaster] getName]]} { lappend tree_roots [[$inst findITerm GCLK] getNet] }
}
foreach inst $distribution_cells {
    $inst setDoNotTouch 1
}
detailed_placement
puts "clock distribution: [llength $distribution_cells] cells, [llength $tree_roots] nets for the tree builder"

# clock trees behind the gates and the leaf cells
# the kit's fanout limit of 8 binds the clock cells too, so clusters hold eight sinks at most. The tree builder holds
# the nets it builds to the clock slew aim through a clock path limit of this stage alone, which keeps its nets short.
# Held to the 150 ps bar instead, it left nets of 1,200 um that even the largest cells held over the aim, and splitting
# them made the trees uneven. At 400 um between buffers the lanes' trees took nine levels and lost 0.3 ns of setup to
# the derates, so they stay at 800 um
set clock_tree_limit $clock_slew_aim
foreach mode {func shift bist} {
    set_mode $mode
    set_max_transition -clock_path $clock_tree_limit [all_clocks]
}
set_mode func
clock_tree_synthesis -clk_nets [lmap net $tree_roots { $net getName }] -sink_clustering_size 8 \
    -distance_between_buffers 800 -max_skew 0.3 -apply_ndr none

# constraints again behind the tree, with propagated clocks in every mode
foreach mode {func shift bist} {
    read_sdc -mode $mode $::env(ROOT)/constraints/$mode.sdc
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_mode func

# clock gates at the far ends of long wires
# a gate whose clock pin reads over 120 ps at the slow corner gets a buffer of its own beside it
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

# nets behind the gates round an SRAM
# the tree builder does not see the SRAMs that its nets must run round, so loads that lie across one and more than
# one hop from their driver along the route get a cell beside them and repeaters on the way. Only these nets are
# split, since a repeater makes its branch later than the rest of its tree: splitting every net over one hop put 13
# repeaters into the lanes' trees and took 0.4 ns from their setup
source $::env(ROOT)/flow/clock_trunks.tcl
set distributed [dict create]
foreach inst $distribution_cells { dict set distributed [$inst getName] 1 }
set long_nets 0
lassign [clock_network] clock_nets
foreach net $clock_nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [dict exists $distributed [[$driver getInst] getName]]} continue
    if {[string match sg13g2_IOPad* [[[$driver getInst] getMaster] getName]]} continue
    set from [iterm_xy $driver]
    set far {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set point [iterm_xy $iterm]
        if {[llength [route_points $from $point]] > 3 && [route_length $from $point] > $distribution_hop} {
            lappend far [list $iterm {*}$point]
        }
    }
    if {![llength $far]} continue
    set cell [distribution_buffer [lmap tap $far { lindex $tap 0 }] [centroid [tap_points $far]] clock_tree_hop]
    distribution_hops [$cell findITerm A] $from clock_tree_hop
    incr long_nets
}
puts "clock nets round an SRAM behind the gates and leaf cells: $long_nets"

# tree cells at the smallest size that holds the aim
# held to the aim, the tree builder chose sg13g2_buf_16 or sg13g2_buf_8 for most of its cells, 0.040 mm2 more than
# release 1.2's tree, where a cell of a quarter the size holds most of its nets. Every cell of its own starts at size 4,
# and the rounds below size up each one whose net reads over the aim
set downsized 0
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]] && ![string match clkload* [$inst getName]]} continue
    if {[regexp {^sg13g2_(buf|inv)_(\d+)$} [[$inst getMaster] getName] -> kind size] && $size > 4} {
        replace_cell [get_cells [string map {\\ {} [ \\[ ] \\]} [$inst getName]]] sg13g2_${kind}_4
        incr downsized
    }
}
puts "tree cells: $downsized set to size 4"

# clock nets over the aim
# the tree builder holds its leaves to the aim, but not every inner net behind the gates, nor the outputs of the
# gates, which have one small size alone. A tree cell whose loads are over the aim is sized up, and a gate gets a
# buffer beside its output. The distribution's cells keep the sizes that its rules gave them
set sizes {1 2 4 8 16}
set distributed [dict create]
foreach inst $distribution_cells { dict set distributed [$inst getName] 1 }
set gate_drains {}
# the tree builder's inner nets run up to 1,200 um, and routed with the fill some read 1.8 times their placement
# estimate (181 ps against 100 ps), where its leaf nets to the registers kept within 150 ps at the aim; its inner
# nets are held to 70 ps on placement estimates
set clock_inner_aim 0.07
proc hold_clock_aim {} {
    global clock_slew_aim clock_inner_aim distributed sizes gate_drains
    for {set round 0} {$round < 6} {incr round} {
        estimate_parasitics -placement
        set sized 0
        set split 0
        set drained 0
        lassign [clock_network] clock_nets
        foreach net $clock_nets {
            set driver ""
            set worst 0
            foreach iterm [$net getITerms] {
                set pin [get_pins -quiet [string map {\\ {}} [$iterm getName]]]
                if {$pin eq ""} continue
                if {[$iterm isOutputSignal]} { set driver $iterm }
                set slew [get_property $pin slew_max]
                if {[string is double -strict $slew] && $slew > $worst} { set worst $slew }
            }
            if {$driver eq ""} continue
            set inst [$driver getInst]
            set aim [expr {[regexp {^clkbuf_} [$inst getName]] && ![regexp {^clkbuf_leaf_} [$inst getName]] ?
                $clock_inner_aim : $clock_slew_aim}]
            if {$worst <= $aim} continue
            set master [[$inst getMaster] getName]
            if {[dict exists $distributed [$inst getName]] || [string match sg13g2_IOPad* $master]} continue
            if {[regexp {^sg13g2_s?lgcp_} $master]} {
                lassign [$driver getAvgXY] found x y
                lappend gate_drains [insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] \
                    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name clock_gate_drain \
                    -net_name clock_gate_drain]
                incr drained
            } elseif {[regexp {^sg13g2_(buf|inv)_(\d+)$} $master -> kind size] && $size < 16} {
                set larger sg13g2_${kind}_[lindex $sizes [expr {[lsearch $sizes $size] + 1}]]
                replace_cell [get_cells [string map {\\ {}} [$inst getName]]] $larger
                incr sized
            } elseif {[regexp {^sg13g2_(buf|inv)_} $master] && $worst > $clock_slew_aim} {
                # a net that the largest cell holds over the aim is split: the half of its loads further from the
                # driver gets a cell of its own, halfway along the route to their centre, so that a long wire is cut
                # in two where its loads are few. An inner net that the largest cell holds between its own aim and
                # this one is left whole, since a split makes its branch later than the rest of its tree
                set taps {}
                foreach iterm [$net getITerms] {
                    if {[$iterm isInputSignal]} { lappend taps [list $iterm {*}[iterm_xy $iterm]] }
                }
                if {![llength $taps]} continue
                set from [iterm_xy $driver]
                set far ""
                set far_length -1
                foreach half [expr {[llength $taps] > 1 ? [halves $taps] : [list $taps]}] {
                    set length [route_length $from [centroid [tap_points $half]]]
                    if {$length > $far_length} {
                        set far $half
                        set far_length $length
                    }
                }
                insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [lmap tap $far { odb_pin [lindex $tap 0] }] \
                    -location [clear_of_macros [route_point $from [centroid [tap_points $far]] 0.5]] \
                    -buffer_name clock_tree_split -net_name clock_tree_split
                incr split
            }
        }
        puts "clock slew round $round: $sized cells sized up, $split nets split, $drained gate outputs buffered"
        if {!$sized && !$drained && !$split} break
    }
}
hold_clock_aim
puts "clock gate drains: [llength $gate_drains] buffers"

# common latency behind the gates, of the output bus's registers, of the ungated registers and of the receive bus's
# capture registers
# each distribution's gated trees are brought to its latest gate's mean latency by buffers behind the gates, and the
# ungated registers' tree to the same by buffers ahead of its root. On the receive side the chain is set so that the
# latest of the capture registers' clock nets meets the target, and the earlier ones are then brought up to it: brought
# instead to the latest net above the target, they read 0.536 ns over their clock's mean at sign-off, 0.5 allowed
estimate_parasitics -placement
set balance_targets [dict create]
foreach name [dict keys $distribution_gates] {
    dict set balance_targets $name [balance_gates $name]
}
dict for {name gates} $distribution_gates {
    balance_port_gates $gates
}
set receive_registers [input_port_registers {rx_data* rx_ctrl*}]
foreach name [dict keys $distribution_ungated] {
    set gauge [expr {$name eq "rx_clock" ? [lmap inst $receive_registers { $inst findITerm CLK }] : {}}]
    balance_ungated $name [dict get $balance_targets $name] $gauge
}
balance_port_registers receive $receive_registers [dict get $balance_targets rx_clock]

# the balancing cells' nets held to the aim too
hold_clock_aim

# forwarded clock
# the tx_clk divider's buffer drives the output pad across the core, and the wire's own resistance held the pad input
# at 254 ps even behind a buf_16, so repeaters split the wire into lengths of 200 um at most
set pad_input ""
foreach iterm [[[[ord::get_db_block] findBTerm tx_clk] getNet] getITerms] {
    set pad [$iterm getInst]
    if {[string match sg13g2_IOPad* [[$pad getMaster] getName]]} { set pad_input [$pad findITerm c2p] }
}
if {$pad_input eq ""} { error "tx_clk reaches no output pad" }
lassign [[[$pad_input getNet] getFirstOutput] getAvgXY] found x0 y0
lassign [$pad_input getAvgXY] found x1 y1
set length [ord::dbu_to_microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
set count [expr {int(ceil($length / 200.0)) - 1}]
set load [get_pins [string map {\\ {}} [$pad_input getName]]]
set repeaters {}
for {set index 1} {$index <= $count} {incr index} {
    set fraction [expr {double($index) / ($count + 1)}]
    set x [ord::dbu_to_microns [expr {round($x1 + ($x0 - $x1) * $fraction)}]]
    set y [ord::dbu_to_microns [expr {round($y1 + ($y0 - $y1) * $fraction)}]]
    set repeater [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $load -location [list $x $y] \
        -buffer_name forward_repeater -net_name forward_repeater]
    lappend repeaters $repeater
    set load [get_pins -of_objects $repeater -filter "direction == input"]
}

# each stage sized to the aim
set chain {}
set inst [[[$pad_input getNet] getFirstOutput] getInst]
while 1 {
    lappend chain $inst
    if {![string match forward_repeater* [$inst getName]]} break
    set inst [[[[$inst findITerm A] getNet] getFirstOutput] getInst]
}
for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement
    set sized 0
    foreach inst $chain {
        set worst 0
        foreach iterm [[[$inst findITerm X] getNet] getITerms] {
            if {![$iterm isInputSignal]} continue
            set slew [get_property [get_pins [string map {\\ {}} [$iterm getName]]] slew_max]
            if {$slew > $worst} { set worst $slew }
        }
        set master [[$inst getMaster] getName]
        if {$worst <= $clock_slew_aim || ![regexp {^sg13g2_buf_(\d+)$} $master -> size] || $size >= 16} continue
        replace_cell [get_cells [string map {\\ {}} [$inst getName]]] \
            sg13g2_buf_[lindex $sizes [expr {[lsearch $sizes $size] + 1}]]
        incr sized
    }
    if {!$sized} break
}
if {[llength $repeaters]} { set_dont_touch $repeaters }
estimate_parasitics -placement
puts "forwarded clock: [format %.0f $length] um to the tx_clk pad, [llength $repeaters] repeaters\
    ([join [lmap inst $chain { [$inst getMaster] getName }] {, }]),\
    [format %.0f [expr {[get_property [get_pins [string map {\\ {}} [$pad_input getName]]] slew_max] * 1000}]] ps at the pad"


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
delay_sram_captures 0.2 0.3 6 $clock_slew_aim

# the tree is held as built
# timing repair would otherwise resize and buffer clock nets for skew, which doubled the cells ahead of the gates
lassign [clock_network] clock_nets clock_cells
foreach net $clock_nets { $net setDoNotTouch 1 }
foreach inst $clock_cells { $inst setDoNotTouch 1 }
puts "clock network held: [llength $clock_nets] nets, [llength $clock_cells] cells"

# setup, then hold at both corners
estimate_parasitics -placement
# setup with 200 ps in hand for the routes to come
repair_timing -setup -setup_margin 0.2 -skip_last_gasp
write_db $::env(FLOW_DIR)/4_2_cts_setup.odb
source $::env(ROOT)/flow/hold_padding.tcl
raise_sram_hold_margin
repair_timing -hold -hold_margin 0.05 {*}$::hold_repair_options
pad_hold_ends 0.05
detailed_placement
check_placement -verbose

write_db $::env(FLOW_DIR)/4_cts.odb
write_def $::env(FLOW_DIR)/4_cts.def
