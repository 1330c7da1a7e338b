# sram read capture
# the SRAMs' clock to output (5.6 ns slow with derate and load) leaves the registers at their read data pins short
# of the core period, and no logic lies between them. Those registers take their clock later instead, through
# buffers on their own leaf nets, as far as the paths that they launch can give. The tree builder ignores
# set_clock_latency, so the buffers are put in by hand ahead of timing repair

# register clock pins of one leaf net in groups no wider than span (um, half perimeter), by their places
proc pin_groups {pins span} {
    set block [ord::get_db_block]
    set placed {}
    foreach pin $pins {
        lassign [[$block findInst [get_full_name [get_cells -of_objects $pin]]] getLocation] x y
        lappend placed [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $pin]
    }
    set groups {}
    set group {}
    foreach entry [lsort -real -index 0 $placed] {
        lassign $entry x y
        if {[llength $group]} {
            set xs [concat [lmap item $group { lindex $item 0 }] $x]
            set ys [concat [lmap item $group { lindex $item 1 }] $y]
            set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
            if {$wide > $span} {
                lappend groups $group
                set group {}
            }
        }
        lappend group $entry
    }
    if {[llength $group]} { lappend groups $group }
    return $groups
}

# one delay buffer at the middle of each group, sized up until its loads meet the clock slew aim
# the tree builder sizes a leaf's driver for its whole load, and a small buffer that takes over a spread leaf drove
# 608 um at 217 ps at the slow corner, so the loads are split by place and the buffer is sized against the aim
proc delay_leaf_pins {pins aim} {
    set added {}
    foreach group [pin_groups $pins 150] {
        set x [expr {[::tcl::mathop::+ 0.0 {*}[lmap item $group { lindex $item 0 }]] / [llength $group]}]
        set y [expr {[::tcl::mathop::+ 0.0 {*}[lmap item $group { lindex $item 1 }]] / [llength $group]}]
        set loads [lmap item $group { lindex $item 2 }]
        set buffer [insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $loads -location [list $x $y] \
            -buffer_name sram_capture_skew -net_name sram_capture_skew]
        foreach cell {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} {
            estimate_parasitics -placement
            set slew [tcl::mathfunc::max 0 {*}[lmap pin $loads { get_property $pin slew_max }]]
            if {$slew <= $aim} break
            replace_cell $buffer $cell
        }
        lappend added $buffer
    }
    return $added
}

proc worst_pin_slack {pins} {
    set worst {}
    foreach pin $pins {
        set slack [get_property $pin slack_max]
        if {$slack eq "" || $slack eq "INF"} continue
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

# data pins of the registers behind the SRAMs' outputs, through buffers and inverters
proc sram_captures {srams} {
    set captures {}
    set pending [get_pins -of_objects $srams -filter "direction == output"]
    while {[llength $pending]} {
        set pending [lassign $pending driver]
        set net [get_nets -quiet -of_objects $driver]
        if {$net eq ""} continue
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $load]
            set master [get_property $cell ref_name]
            if {[regexp {^sg13g2_(buf|inv)_} $master]} {
                lappend pending {*}[get_pins -of_objects $cell -filter "direction == output"]
            } elseif {[regexp {^sg13g2_s?df} $master] && [get_property $load lib_pin_name] eq "D"} {
                lappend captures $load
            }
        }
    }
    return $captures
}

proc delay_sram_captures {target room rounds aim} {
    set srams [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
    set added {}
    for {set round 0} {$round < $rounds} {incr round} {
        estimate_parasitics -placement

        # capture registers short of the target, by leaf clock net
        set nets {}
        set short 0
        foreach pin [sram_captures $srams] {
            set slack [get_property $pin slack_max]
            if {$slack eq "" || $slack eq "INF" || $slack >= $target} continue
            set clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "lib_pin_name == CLK"]
            if {[llength $clock_pin] != 1} continue
            dict lappend nets [get_full_name [get_nets -of_objects $clock_pin]] $clock_pin
            incr short
        }

        # one buffer more on each leaf net whose launched paths have room for it
        set moved 0
        dict for {net pins} $nets {
            set pins [lsort -unique $pins]
            set launched [worst_pin_slack [get_pins -of_objects [get_cells -of_objects $pins] \
                -filter "direction == output"]]
            if {$launched ne "" && $launched < $room} continue
            lappend added {*}[delay_leaf_pins $pins $aim]
            incr moved
        }
        puts "sram capture round $round: $short registers short of $target ns on [dict size $nets] leaf nets,\
            $moved delayed"
        if {!$moved} break
    }
    if {[llength $added]} { set_dont_touch $added }
    estimate_parasitics -placement
    puts "sram capture: [llength $added] clock buffers, worst from the SRAMs\
        [worst_pin_slack [get_pins -of_objects $srams -filter "direction == output"]] ns"
    return $added
}

# the same on the routed layout, against the parasitics at hand
# the tree is held as built, so only the leaf nets that get a buffer are released
proc delay_routed_sram_captures {target room} {
    set srams [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
    set nets {}
    foreach pin [sram_captures $srams] {
        set slack [get_property $pin slack_max]
        if {$slack eq "" || $slack eq "INF" || $slack >= $target} continue
        set clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "lib_pin_name == CLK"]
        if {[llength $clock_pin] != 1} continue
        dict lappend nets [get_full_name [get_nets -of_objects $clock_pin]] $clock_pin
    }
    set added {}
    dict for {name pins} $nets {
        set pins [lsort -unique $pins]
        set launched [worst_pin_slack [get_pins -of_objects [get_cells -of_objects $pins] -filter "direction == output"]]
        if {$launched ne "" && $launched < $room} continue
        [[ord::get_db_block] findNet $name] setDoNotTouch 0
        foreach group [pin_groups $pins 150] {
            set loads [lmap item $group { lindex $item 2 }]
            set x [expr {[::tcl::mathop::+ 0.0 {*}[lmap item $group { lindex $item 0 }]] / [llength $group]}]
            set y [expr {[::tcl::mathop::+ 0.0 {*}[lmap item $group { lindex $item 1 }]] / [llength $group]}]
            lappend added [insert_buffer -buffer_cell [expr {[llength $loads] <= 2 ? "sg13g2_buf_2" : "sg13g2_buf_4"}] \
                -load_pins $loads -location [list $x $y] -buffer_name sram_capture_skew -net_name sram_capture_skew]
        }
        [[ord::get_db_block] findNet $name] setDoNotTouch 1
    }
    if {[llength $added]} { set_dont_touch $added }
    puts "sram capture on routes: [dict size $nets] leaf nets short of $target ns, [llength $added] delayed"
    return $added
}
