source $::env(ROOT)/flow/libraries.tcl

set functions {nand2 nor2 inv buf aoi21 oai21 xor2 xnor2 mux2 flop tielo tiehi}
set orients {N R0 S R180 W R90 E R270 FN MY FS MX FW MXR90 FE MYR90}
foreach orient [dict values $orients] { dict set orients $orient $orient }
set number {^-?[0-9]+(\.[0-9]+)?$}

# a plan file and its faults
proc read_plan {plan_file} {
    global functions orients number faults
    if {![file readable $plan_file]} { error "no spare plan at $plan_file" }
    set channel [open $plan_file]
    set lines [split [string trimright [read $channel]] \n]
    close $channel
    # the committed plan opens with remark lines
    set line_number 1
    while {[string match #* [lindex $lines 0]]} {
        set lines [lrange $lines 1 end]
        incr line_number
    }
    set header [string trim [lindex $lines 0]]
    if {$header ne "instance,function,cell,x_um,y_um,orient,group,tie_nets"} { error "$plan_file has no plan header" }
    set plan {}
    foreach line [lrange $lines 1 end] {
        incr line_number
        set fields [split [string trim $line] ,]
        lassign $fields name function cell x y orient group entries
        set entries [string trim $entries \"]
        set pins {}
        if {[string is list -strict $entries]} {
            foreach entry $entries {
                if {![regexp {^([A-Za-z]\w*)=(spare_g[0-9]+_tie_(lo|hi)_[0-9]+)$} $entry -> pin net] || [dict exists $pins $pin]} {
                    set pins {}
                    break
                }
                dict set pins $pin $net
            }
        }
        if {[llength $fields] != 8 || ![regexp {^spare_g[0-9]+_([a-z0-9]+)_[0-9]+$} $name -> named_function]
            || $function ni $functions || $named_function ne $function || ![regexp {^sg13g2_\w+$} $cell]
            || ![regexp $number $x] || ![regexp $number $y] || ![dict exists $orients $orient] || $group eq ""
            || ![dict size $pins] || [dict size $pins] != [llength $entries]} {
            lappend faults "plan line $line_number can't be parsed: [string range $line 0 119]"
            continue
        }
        if {[dict exists $plan $name]} {
            lappend faults "plan line $line_number repeats $name"
            continue
        }
        dict set plan $name [dict create function $function cell $cell x $x y $y orient [dict get $orients $orient] \
            group $group pins $pins tie_nets [lsort -unique [dict values $pins]]]
    }
    if {![dict size $plan] && ![llength $faults]} { error "$plan_file lists no spare" }
    return $plan
}

# final layout
set def $::env(ROUTED_DEF)
if {![file readable $def]} {
    puts "CHECK spares FAIL none - (not checked: no routed design at $def)"
    exit 1
}
read_def $def
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# the layout against one plan, under one check item
proc check_plan {item plan_file} {
    global block units faults
    set faults {}
    if {[catch {read_plan $plan_file} plan]} {
        puts "CHECK $item FAIL none - (not checked: $plan)"
        return 0
    }

    # tie nets and their tie cells
    set tie_pins {}
    set drivers {}
    dict for {name row} $plan {
        foreach net [dict get $row tie_nets] {
            dict lappend tie_pins $net $name
            if {[dict get $row function] in {tielo tiehi}} { dict lappend drivers $net $name }
        }
    }
    dict for {net names} $tie_pins {
        set level [expr {[string match *_tie_lo_* $net] ? "tielo" : "tiehi"}]
        set driving [expr {[dict exists $drivers $net] ? [dict get $drivers $net] : {}}]
        if {[llength $driving] != 1 || [dict get $plan [lindex $driving 0] function] ne $level} {
            lappend faults "plan ties $net to [llength $driving] tie cells, not to one $level"
        }
    }

    # each spare against its plan line
    set def_orients {R0 N R180 S R90 W R270 E MY FN MX FS MXR90 FW MYR90 FE}
    set missing 0
    set moved 0
    set resized 0
    set connected 0
    set swapped 0
    dict for {name row} $plan {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            lappend faults "$name is missing"
            incr missing
            continue
        }

        set master [[$inst getMaster] getName]
        if {$master ne [dict get $row cell]} {
            lappend faults "$name is $master, planned [dict get $row cell]"
            incr resized
        }

        lassign [$inst getLocation] x y
        set planned_x [expr {round([dict get $row x] * $units)}]
        set planned_y [expr {round([dict get $row y] * $units)}]
        if {$x != $planned_x || $y != $planned_y || [$inst getOrient] ne [dict get $row orient]} {
            lappend faults [format "%s is at (%.3f %.3f) %s, planned (%.3f %.3f) %s" $name [expr {double($x) / $units}] \
                [expr {double($y) / $units}] [dict get $def_orients [$inst getOrient]] [expr {double($planned_x) / $units}] \
                [expr {double($planned_y) / $units}] [dict get $def_orients [dict get $row orient]]]
            incr moved
        }

        # every pin on its planned tie net, outputs open but a tie cell's
        set pins [dict get $row pins]
        set tie_cell [expr {[dict get $row function] in {tielo tiehi}}]
        set actual {}
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            set net [$iterm getNet]
            dict set actual [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
        }
        set wrong 0
        set crossed 0
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            set pin [$mterm getName]
            if {![dict exists $actual $pin]} continue
            set net_name [dict get $actual $pin]
            set is_output [expr {[$mterm getIoType] eq "OUTPUT" && !$tie_cell}]
            if {![dict exists $pins $pin]} {
                if {$is_output && $net_name ne ""} {
                    lappend faults "$name/$pin drives $net_name, planned open"
                    incr wrong
                } elseif {!$is_output} {
                    lappend faults "$name/$pin is [expr {$net_name eq "" ? "open" : "on $net_name"}], not in the plan"
                    incr wrong
                }
                continue
            }
            set planned [dict get $pins $pin]
            if {$is_output} {
                lappend faults "$name/$pin is an output, planned on $planned"
                incr wrong
            } elseif {$net_name eq ""} {
                lappend faults "$name/$pin is open, planned on $planned"
                incr wrong
            } elseif {$net_name ne $planned} {
                # swapped with a pin that holds this one's planned net
                set partners {}
                dict for {other other_net} $pins {
                    if {$other_net eq $net_name && [dict exists $actual $other] && [dict get $actual $other] eq $planned} {
                        lappend partners $other
                    }
                }
                if {[llength $partners]} {
                    lappend faults "$name/$pin is on $net_name, planned on $planned (swapped with [join [lsort $partners] " "])"
                    incr crossed
                } else {
                    lappend faults "$name/$pin is on $net_name, planned on $planned"
                    incr wrong
                }
            }
        }
        foreach pin [dict keys $pins] {
            if {![dict exists $actual $pin]} {
                lappend faults "$name has no signal pin $pin of the plan"
                incr wrong
            }
        }
        if {$crossed} {
            incr swapped
        } elseif {$wrong} {
            incr connected
        }
    }

    # tie nets carry the planned spares alone
    set foreign 0
    dict for {net_name names} $tie_pins {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            lappend faults "tie net $net_name is missing"
            incr foreign
            continue
        }
        foreach iterm [$net getITerms] {
            set name [[$iterm getInst] getName]
            if {$name ni $names} {
                lappend faults "tie net $net_name reaches $name/[[$iterm getMTerm] getName]"
                incr foreign
            }
        }
        foreach bterm [$net getBTerms] {
            lappend faults "tie net $net_name reaches port [$bterm getName]"
            incr foreign
        }
    }

    # spares that the plan does not list
    set unplanned 0
    foreach inst [$block getInsts] {
        if {[string match spare_g* [$inst getName]] && ![dict exists $plan [$inst getName]]} {
            lappend faults "[$inst getName] is not in the plan"
            incr unplanned
        }
    }

    foreach line [lrange $faults 0 29] { puts "    $line" }
    if {[llength $faults] > 30} { puts "    ... [expr {[llength $faults] - 30}] more" }
    set passed [expr {![llength $faults]}]
    puts [format "CHECK %s %s %d faults (0; %d spares and %d tie nets of the plan: %d missing, %d moved, %d resized, %d with pins swapped, %d on other nets or open, %d other pins on tie nets, %d spares not in the plan)" \
        $item [expr {$passed ? "PASS" : "FAIL"}] [llength $faults] [dict size $plan] [dict size $tie_pins] $missing \
        $moved $resized $swapped $connected $foreign $unplanned]
    return $passed
}

# the build's plan, and the committed one, which also catches a fault that the spare stage repeats in its own plan
set build [check_plan spares $::env(SPARE_PLAN)]
set committed [check_plan spares.committed $::env(SPARE_PLAN_COMMITTED)]
exit [expr {$build && $committed ? 0 : 1}]
