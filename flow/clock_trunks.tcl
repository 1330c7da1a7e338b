# ungated nets from the clock pads that drive buffers, inverters, the test clock mux or the clock pins of clock
# gates: the always-on distribution but for its leaf nets to registers
proc clock_trunk_nets {} {
    set block [ord::get_db_block]
    set trunks [dict create]
    foreach port {core_clk rx_clk tap_tck} {
        set start ""
        foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
            set pad [$iterm getInst]
            if {[string match sg13g2_IOPad* [[$pad getMaster] getName]]} { set start [[$pad findITerm p2c] getNet] }
        }
        if {$start eq "" || $start eq "NULL"} { error "clock port $port reaches no pad" }

        set reached [dict create]
        set queue [list $start]
        while {[llength $queue]} {
            set queue [lassign $queue net]
            if {$net eq "NULL" || [dict exists $reached [$net getName]]} continue
            dict set reached [$net getName] 1
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set master [[$iterm getInst] getMaster]
                if {[regexp {^sg13g2_s?lgcp_} [$master getName]]} {
                    if {[[$iterm getMTerm] getName] eq "CLK"} { dict set trunks [$net getName] $net }
                    continue
                }
                if {[$master isBlock] || [$master isSequential]} continue
                if {[string match sg13g2_IOPad* [$master getName]]} continue
                if {[regexp {^sg13g2_mux2_} [$master getName]] && [[$iterm getMTerm] getName] ni {A0 A1}} continue
                dict set trunks [$net getName] $net
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal]} { lappend queue [$output getNet] }
                }
            }
        }
    }
    return [dict values $trunks]
}

# trunk nets routed without the rule fail the stage
proc check_clock_trunks {} {
    set bare {}
    foreach net [clock_trunk_nets] {
        set rule [$net getNonDefaultRule]
        if {$rule eq "NULL" || [$rule getName] ne "clock_trunk"} { lappend bare [$net getName] }
    }
    if {[llength $bare]} { error "[llength $bare] clock trunk nets without the rule clock_trunk: [lrange $bare 0 9]" }
    puts "clock trunks: [llength [clock_trunk_nets]] nets keep clock_trunk"
}

# every net and cell of the clock networks, gated branches included
proc clock_network {} {
    set block [ord::get_db_block]
    set nets [dict create]
    set cells [dict create]
    foreach port {core_clk rx_clk tap_tck} {
        set queue {}
        foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
            set pad [$iterm getInst]
            if {[string match sg13g2_IOPad* [[$pad getMaster] getName]]} { lappend queue [[$pad findITerm p2c] getNet] }
        }
        while {[llength $queue]} {
            set queue [lassign $queue net]
            if {$net eq "NULL" || [dict exists $nets [$net getName]]} continue
            dict set nets [$net getName] $net
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                set pin [[$iterm getMTerm] getName]
                set gate [regexp {^sg13g2_s?lgcp_} [$master getName]]
                if {$gate && $pin ne "CLK"} continue
                if {!$gate && ([$master isBlock] || [$master isSequential])} continue
                if {[string match sg13g2_IOPad* [$master getName]]} continue
                if {[regexp {^sg13g2_mux2_} [$master getName]] && $pin ni {A0 A1}} continue
                dict set cells [$inst getName] $inst
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} { lappend queue [$output getNet] }
                }
            }
        }
    }
    list [dict values $nets] [dict values $cells]
}

# the clock gates and every net and cell behind them
proc clock_gate_branches {} {
    set nets [dict create]
    set cells [dict create]
    set queue {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^sg13g2_s?lgcp_} [[$inst getMaster] getName]]} continue
        dict set cells [$inst getName] $inst
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} { lappend queue [$output getNet] }
        }
    }
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL" || [dict exists $nets [$net getName]]} continue
        dict set nets [$net getName] $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} continue
            dict set cells [$inst getName] $inst
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} { lappend queue [$output getNet] }
            }
        }
    }
    list [dict values $nets] [dict values $cells]
}

# worst slew on the clock networks in each scene, every pin of their nets counted
proc report_clock_pin_slew {bar scenes {listed 0}} {
    lassign [clock_network] nets
    set pins {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            set pin [get_pins -quiet [string map {\\ {}} [$iterm getName]]]
            if {$pin ne ""} { lappend pins $pin }
        }
    }
    foreach scene $scenes {
        set scene_list [list [sta::find_scene $scene]]
        set worst 0
        set worst_pin none
        set over 0
        set above {}
        foreach pin $pins {
            set slew 0
            foreach vertex [$pin vertices] {
                foreach edge {rise fall} {
                    set value [$vertex slew_scenes_string $edge $scene_list max 0 4]
                    if {[string is double -strict $value] && $value > $slew} { set slew $value }
                }
            }
            if {$slew > $bar} {
                incr over
                lappend above [list $slew $pin]
            }
            if {$slew > $worst} {
                set worst $slew
                set worst_pin [get_full_name $pin]
            }
        }
        puts "clock pin slew $scene: [llength $pins] pins, worst $worst ns at $worst_pin, $over over $bar ns"
        foreach entry [lrange [lsort -real -decreasing -index 0 $above] 0 [expr {$listed - 1}]] {
            lassign $entry slew pin
            set net [get_nets -of_objects $pin]
            set driver [get_pins -of_objects $net -filter "direction == output"]
            puts [format "  %.4f %s (%s) driven by %s (%s), %d pins" $slew [get_full_name $pin] \
                [get_property [get_cells -of_objects $pin] ref_name] [get_full_name $driver] \
                [get_property [get_cells -of_objects $driver] ref_name] [llength [get_pins -of_objects $net]]]
        }
    }
}
