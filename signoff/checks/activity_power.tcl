set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set work $::env(WORK)

foreach lef {sg13g2_tech sg13g2_stdcell sg13g2_io bondpad_70x70 RM_IHPSG13_1P_256x48_c2_bm_bist
    RM_IHPSG13_1P_256x64_c2_bm_bist} {
    read_lef $platform/lef/$lef.lef
}

# typical corner
source $::env(ROOT)/flow/views.tcl
read_corner_views typical

read_def $::env(DEF)
read_sdc $::env(ROOT)/constraints/func.sdc
set block [ord::get_db_block]
set results [open $work/power.txt w]

# clocks from the core side of their pads
# The power analysis gives a clock network pin the activity of its clock definition unless the pin is reached from
# an annotated input, and the port that a clock is defined on never counts as one. Every clock is therefore defined
# again, with its period, on the pad output that it enters the core by, so that its port starts the propagation like
# any other input and every pin behind it takes the simulated activity. Generated clocks lose their master by the
# move and are dropped, and their pins are annotated like any other.
set generated [dict create]
foreach clock [all_clocks] {
    if {[get_property $clock is_generated]} {
        dict set generated [get_name $clock] [lmap source [get_property $clock sources] { get_full_name $source }]
        puts $results "dropped generated clock [get_name $clock]"
        delete_generated_clock $clock
    }
}
set pads [dict create]
foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach source [get_property $clock sources] {
        set bterm [$block findBTerm [get_full_name $source]]
        if {$bterm eq "NULL"} continue
        foreach iterm [[$bterm getNet] getITerms] {
            if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
                dict set pads $name [$iterm getInst]
            }
        }
    }
    if {![dict exists $pads $name]} {
        puts $results "error clock $name enters through no pad"
        continue
    }
    set entry [[dict get $pads $name] getName]/p2c
    create_clock -name $name -period [get_property $clock period] [get_pins $entry]
    puts $results "clock $name from $entry"
}
set_propagated_clock [all_clocks]

# parasitics
# The extraction is written out and read back, because the power analysis does not take it from the database.
if {$::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    puts $results "parasitics read from $::env(SPEF)"
} else {
    define_process_corner -ext_model_index 0 typical
    extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
    write_spef $work/final.spef
    read_spef $work/final.spef
    puts $results "parasitics extracted from the routed layout, typical corner"
}

# clock trees by structure
proc passes_clock {iterm} {
    set master [[[$iterm getInst] getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} { return 1 }
    return [expr {[regexp {^sg13g2_mux2_} $master] && [[$iterm getMTerm] getName] in {A0 A1}}]
}

proc is_clock_gate {inst} {
    return [regexp {^sg13g2_s?lgcp_} [[$inst getMaster] getName]]
}

proc is_register {inst} {
    return [regexp {^sg13g2_(s?df|dl[hl])} [[$inst getMaster] getName]]
}

proc plain {name} {
    return [string map {\\ {}} $name]
}

# hierarchy of a cell, with generate indices folded, and of a gate, without its wrapper
proc module_of {inst} {
    set parts [split [plain [$inst getName]] .]
    set last [expr {[is_clock_gate $inst] ? "end-2" : "end-1"}]
    return [regsub -all {\[\d+\]} [join [lrange $parts 0 $last] .] {[*]}]
}

# gate and register clock pins below a net, by module
proc reach {net} {
    global below
    set key [$net getName]
    if {[info exists below($key)]} { return $below($key) }
    set counts [dict create]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[passes_clock $iterm]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    dict for {module count} [reach [$output getNet]] {
                        dict incr counts $module $count
                    }
                }
            }
        } elseif {[is_clock_gate $inst] || [is_register $inst]} {
            dict incr counts [module_of $inst]
        }
    }
    set below($key) $counts
    return $counts
}

# cells of one clock tree and the input pins that it ends on
proc clock_tree {start} {
    set cells {}
    set sinks {}
    set nets [list $start]
    set seen [dict create]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {![passes_clock $iterm]} {
                lappend sinks $iterm
                continue
            }
            set inst [$iterm getInst]
            lappend cells [plain [$inst getName]]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return [list [lsort -unique $cells] $sinks]
}

set insts [dict create]
foreach inst [$block getInsts] {
    dict set insts [plain [$inst getName]] $inst
}

# ungated trees from the clock pads
# The trunk is every cell on a path from the pad to a clock gate, and the leaves reach registers and macros alone.
set group [dict create]
set tree_of [dict create]
set sink_clock [dict create]
set served [dict create]
dict for {clock pad} $pads {
    lassign [clock_tree [[$pad findITerm p2c] getNet]] cells sinks
    foreach cell $cells {
        dict set group $cell leaves
        dict set tree_of $cell $clock
        foreach output [[dict get $insts $cell] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                dict set served $cell [reach [$output getNet]]
            }
        }
    }
    set nets {}
    foreach sink $sinks {
        set inst [$sink getInst]
        if {[is_clock_gate $inst]} {
            lappend nets [$sink getNet]
            dict set sink_clock [plain [$inst getName]] $clock
        } elseif {[is_register $inst]} {
            dict set group [plain [$inst getName]] ungated_registers
            dict set sink_clock [plain [$inst getName]] $clock
        }
    }
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set name [plain [$inst getName]]
            if {![dict exists $tree_of $name] || [dict get $group $name] eq "trunk"} continue
            dict set group $name trunk
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [passes_clock $input]} {
                    lappend nets [$input getNet]
                }
            }
        }
    }
}

# gated trees, each down to its registers and to the next gates
set gate_cells [dict create]
set gate_registers [dict create]
foreach inst [$block getInsts] {
    if {![is_clock_gate $inst]} continue
    set gate [plain [$inst getName]]
    dict set group $gate gates
    lassign [clock_tree [[$inst findITerm GCLK] getNet]] cells sinks
    dict set gate_cells $gate $cells
    dict set gate_registers $gate {}
    foreach cell $cells {
        dict set group $cell gated_trees
    }
    foreach sink $sinks {
        set register [$sink getInst]
        if {[is_register $register]} {
            dict lappend gate_registers $gate [plain [$register getName]]
            dict set group [plain [$register getName]] gated_registers
        }
    }
}

# forwarded clocks, from the divider register through the source buffer to the pad
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

dict for {clock sources} $generated {
    set cells {}
    set pads_reached 0
    set register ""
    foreach source $sources {
        if {![regexp {^(.+)/([^/]+)$} [plain $source] -> name pin] || ![dict exists $insts $name]} {
            puts $results "error forwarded clock $clock has its source on no cell pin ($source)"
            continue
        }
        set inst [dict get $insts $name]
        while {$inst ne "NULL"} {
            if {[is_register $inst]} {
                set register [plain [$inst getName]]
                lappend cells $register
                break
            }
            set next NULL
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [passes_clock $input] && [$input getNet] ne "NULL"} {
                    set next [driver_of [$input getNet]]
                }
            }
            if {$next eq "NULL"} break
            lappend cells [plain [$inst getName]]
            set inst $next
        }
        lassign [clock_tree [[[dict get $insts $name] findITerm $pin] getNet]] repeaters sinks
        lappend cells {*}$repeaters
        foreach sink $sinks {
            if {[string match sg13g2_IOPad* [[[$sink getInst] getMaster] getName]]} { incr pads_reached }
        }
    }
    if {$register eq ""} {
        puts $results "error forwarded clock $clock starts at no register"
    } elseif {$pads_reached == 0} {
        puts $results "error forwarded clock $clock reaches no pad"
    } else {
        puts $results "forwarded clock $clock from $register, [llength [lsort -unique $cells]] cells"
    }
    foreach cell [lsort -unique $cells] {
        dict set group $cell forwarded_clock
        dict set tree_of $cell $clock
        dict unset sink_clock $cell
    }
}

# running sums of cells, power and cells with power under a key
proc add {table_name key power} {
    upvar $table_name table
    if {![dict exists $table $key]} { dict set table $key {0 0.0 0} }
    lassign [dict get $table $key] cells sum active
    dict set table $key [list [incr cells] [expr {$sum + $power}] [expr {$active + ($power > 0.0)}]]
}

# The simulator reports activity by net, while read_saif looks activity up by
# pin, so every net's figures are copied to the pins on it. Names are compared
# without their escapes, which the two tools place differently.
set net_entry {^\((\S+)\s+\(T0\s+(\d+)\)\s+\(T1\s+(\d+)\)\s+\(TX\s+(\d+)\)\s+\(TC\s+(\d+)\)\)}
set scene [sta::cmd_scene]
foreach window {idle workload} {
    if {![file exists $work/$window.saif]} {
        puts "$window: no activity file"
        continue
    }
    set activity [open $work/$window.saif r]
    set duration ""
    set nets [dict create]
    while {[gets $activity line] >= 0} {
        if {[regexp {^\(DURATION\s+(\d+)\)} $line -> value]} {
            set duration $value
        } elseif {[regexp $net_entry $line -> name t0 t1 tx tc]} {
            dict set nets [plain $name] [list $t0 $t1 $tx $tc]
        }
    }
    close $activity
    if {$duration eq "" || [dict size $nets] == 0} {
        puts "$window: no activity in $window.saif"
        continue
    }

    set pins_file $work/${window}_pins.saif
    set pins [open $pins_file w]
    puts $pins "(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n(DIVIDER / )\n(TIMESCALE 1 ps)"
    puts $pins "(DURATION $duration)\n(INSTANCE activity"
    set signal_pins 0
    set found 0
    set missing {}
    set ports {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        incr signal_pins
        set key [plain [$net getName]]
        if {[dict exists $nets $key]} {
            lassign [dict get $nets $key] t0 t1 tx tc
            lappend ports "([$bterm getName] (T0 $t0) (T1 $t1) (TX $tx) (TC $tc))"
            incr found
        } else {
            lappend missing [$net getName]
        }
    }
    puts $pins "(NET\n[join $ports \n]\n)"
    foreach inst [$block getInsts] {
        set entries {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            incr signal_pins
            set key [plain [$net getName]]
            if {[dict exists $nets $key]} {
                lassign [dict get $nets $key] t0 t1 tx tc
                lappend entries "([[$iterm getMTerm] getName] (T0 $t0) (T1 $t1) (TX $tx) (TC $tc))"
                incr found
            } else {
                lappend missing [$net getName]
            }
        }
        if {[llength $entries]} {
            puts $pins "(INSTANCE [$inst getName]\n(NET\n[join $entries \n]\n)\n)"
        }
    }
    puts $pins ")\n)"
    close $pins

    read_saif -scope activity $pins_file
    set covered [expr {100.0 * $found / $signal_pins}]
    puts $results [format "%s duration_ns %.3f pins %d covered_pct %.2f" $window [expr {$duration / 1000.0}] \
        $signal_pins $covered]
    foreach name [lrange [lsort -unique $missing] 0 4] {
        puts "$window: no activity for net $name"
    }

    report_power -digits 6 > $work/${window}_power.rpt
    report_power -format json -digits 6 > $work/${window}_power.json

    # where the analysis took each pin's activity from
    set origins [dict create saif 0 constant 0]
    set clock_pins 0
    set clock_simulated 0
    set other {}
    foreach port [get_ports *] {
        dict incr origins [lindex [get_property $port activity] 2]
    }
    foreach pin [get_pins -hierarchical *] {
        set origin [lindex [get_property $pin activity] 2]
        dict incr origins $origin
        if {[sta::is_clock $pin]} {
            incr clock_pins
            if {$origin eq "saif"} { incr clock_simulated }
        }
        if {$origin ni {saif constant}} { lappend other [get_full_name $pin] }
    }
    set total [tcl::mathop::+ {*}[dict values $origins]]
    puts $results [format "%s analysis pins %d simulated_pct %.2f clock_pins %d clock_simulated %d" $window $total \
        [expr {100.0 * ([dict get $origins saif] + [dict get $origins constant]) / $total}] $clock_pins \
        $clock_simulated]
    foreach name [lrange $other 0 4] {
        puts "$window: pin $name takes no simulated activity"
    }

    # power by group of cells
    set rows [dict create]
    set trees [dict create]
    set wires [dict create]
    set masters [dict create]
    set clock_masters [dict create]
    set shares [dict create]
    set modules [dict create]
    set held [dict create]
    set spares [dict create]
    set cell_power [dict create]
    foreach cell [get_cells *] {
        set name [get_full_name $cell]
        set inst [dict get $insts $name]
        set type [[$inst getMaster] getType]
        if {[string match PAD* $type] || [string match BLOCK* $type]} continue
        lassign [sta::instance_power $cell $scene] internal switching leakage
        set dynamic [expr {$internal + $switching}]
        set kind combinational
        if {[dict exists $group $name]} {
            set kind [dict get $group $name]
        } elseif {[is_register $inst]} {
            set kind other_registers
        }
        dict set cell_power $name [list $internal $switching]
        add rows $kind $dynamic
        add rows leakage $leakage

        # spare cells, by the name prefix of the spare stage
        if {[string match spare_* $name]} {
            add spares leakage $leakage
            add spares dynamic $dynamic
        }

        # gates and ungated registers are listed by clock beside the tree cells
        set clock ""
        if {[dict exists $tree_of $name]} {
            set clock [dict get $tree_of $name]
        } elseif {[dict exists $sink_clock $name]} {
            set clock [dict get $sink_clock $name]
        }
        if {$clock ne ""} {
            add trees "$kind $clock" $dynamic
            add wires "$kind $clock" $switching
            add clock_masters "$kind $clock [[$inst getMaster] getName]" $dynamic
        }
        if {[dict exists $tree_of $name]} {
            add masters "$kind [[$inst getMaster] getName]" $dynamic
        }
        if {[dict exists $served $name]} {
            set counts [dict get $served $name]
            set sinks [tcl::mathop::+ {*}[dict values $counts]]
            if {$sinks == 0} {
                add shares "$kind none" $dynamic
            }
            dict for {module count} $counts {
                add shares "$kind $module" [expr {$dynamic * $count / $sinks}]
            }
        }
        if {[string match *registers $kind]} {
            add modules "$kind [module_of $inst]" $dynamic
        }

        # ungated registers whose outputs never change in the window
        if {$kind eq "ungated_registers"} {
            set toggles 0
            set known 1
            foreach output [$inst getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                set key [plain [[$output getNet] getName]]
                if {[dict exists $nets $key]} {
                    incr toggles [lindex [dict get $nets $key] 3]
                } else {
                    set known 0
                }
            }
            if {$known && $toggles == 0} {
                add held "$kind [module_of $inst]" $dynamic
            }
        }
    }

    set breakdown [open $work/${window}_breakdown.txt w]
    foreach kind {trunk leaves gates gated_trees ungated_registers forwarded_clock gated_registers other_registers
        combinational leakage} {
        lassign [expr {[dict exists $rows $kind] ? [dict get $rows $kind] : {0 0.0 0}}] cells power active
        puts $breakdown [format "group %s cells %d active %d mw %.4f" $kind $cells $active [expr {1e3 * $power}]]
    }

    # spare cells are within the groups above, and their leakage is written with more digits
    foreach part {leakage dynamic} {
        lassign [expr {[dict exists $spares $part] ? [dict get $spares $part] : {0 0.0 0}}] cells power active
        puts $breakdown [format "spares %s cells %d active %d mw %.6f" $part $cells $active [expr {1e3 * $power}]]
    }

    foreach table {trees wires masters clock_masters shares modules held} \
        prefix {tree wires masters clock_masters serves registers held} {
        foreach key [lsort [dict keys [set $table]]] {
            lassign [dict get [set $table] $key] cells power active
            puts $breakdown [format "%s %s cells %d active %d mw %.4f" $prefix $key $cells $active \
                [expr {1e3 * $power}]]
        }
    }
    foreach gate [lsort [dict keys $gate_cells]] {
        set pattern [string map {[ \\[ ] \\]} $gate]
        set clock [lindex [get_property [get_pins $pattern/CLK] activity] 0]
        set gated [lindex [get_property [get_pins $pattern/GCLK] activity] 0]
        set share(tree) 0.0
        set share(registers) 0.0
        foreach part {tree registers} cells [list [dict get $gate_cells $gate] [dict get $gate_registers $gate]] {
            foreach cell $cells {
                set share($part) [expr {$share($part) + [tcl::mathop::+ {*}[dict get $cell_power $cell]]}]
            }
        }
        lassign [dict get $cell_power $gate] internal switching
        puts $breakdown [format "gate %s open_pct %.1f internal_uw %.3f switching_uw %.3f tree_cells %d tree_uw %.3f\
            registers %d registers_uw %.3f" $gate [expr {$clock > 0.0 ? 100.0 * $gated / $clock : 0.0}] \
            [expr {1e6 * $internal}] [expr {1e6 * $switching}] [llength [dict get $gate_cells $gate]] \
            [expr {1e6 * $share(tree)}] [llength [dict get $gate_registers $gate]] [expr {1e6 * $share(registers)}]]
    }
    close $breakdown
}

close $results
