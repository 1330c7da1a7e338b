# always-on clock distribution, built ahead of the tree builder
# The trunks from the clock pads to the clock gates and to the registers that no gate covers run in idle, so they are
# laid out here by rule rather than left to the tree builder, whose balanced trunks spanned 30.7 mm of double-width
# wire and read up to 235 ps at the slow corner once routed and filled. The specification derives the rules.

# cells and loads, at the slow corner with the fill
set distribution_hop 600.0
set distribution_wire_pf 0.000171
set distribution_sizes {sg13g2_buf_4 0.049 sg13g2_buf_8 0.104 sg13g2_buf_16 0.208}
set distribution_fanout 8
set distribution_leaf_span 150.0
set distribution_hub_load 0.104

proc odb_pin {iterm} {
    get_pins [string map {\\ {} [ \\[ ] \\]} [$iterm getName]]
}

proc iterm_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}

proc centroid {points} {
    set sx 0.0
    set sy 0.0
    foreach point $points {
        lassign $point x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]
}

proc span {points} {
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys]
        - [tcl::mathfunc::min {*}$ys]}
}

# halves of a set of {iterm x y} taps, split at the median of the wider side
proc halves {taps} {
    set xs [lmap tap $taps { lindex $tap 1 }]
    set ys [lmap tap $taps { lindex $tap 2 }]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -real -index $wide $taps]
    set middle [expr {[llength $sorted] / 2}]
    list [lrange $sorted 0 [expr {$middle - 1}]] [lrange $sorted $middle end]
}

proc tap_points {taps} {
    lmap tap $taps { lrange $tap 1 2 }
}

# register groups, halved until each keeps the fanout and span limits
proc tap_groups {taps fanout limit} {
    if {[llength $taps] <= 1 || ([llength $taps] <= $fanout && [span [tap_points $taps]] <= $limit)} {
        return [list $taps]
    }
    set groups {}
    foreach half [halves $taps] {
        lappend groups {*}[tap_groups $half $fanout $limit]
    }
    return $groups
}

# SRAM boxes in microns
proc macro_boxes {} {
    if {[info exists ::distribution_macros]} { return $::distribution_macros }
    set ::distribution_macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend ::distribution_macros [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
            ord::dbu_to_microns $value
        }]
    }
    return $::distribution_macros
}

# a straight piece that runs through an SRAM
proc crosses_macro {x0 y0 x1 y1} {
    foreach box [macro_boxes] {
        lassign $box left bottom right top
        if {max($x0, $x1) > $left && min($x0, $x1) < $right && max($y0, $y1) > $bottom && min($y0, $y1) < $top} {
            return 1
        }
    }
    return 0
}

# corners of a route between two points
# The route takes one of the two L shapes between the points where one keeps clear of the SRAMs, so that repeaters
# placed along it keep clear too. A repeater placed on the straight line between the points once landed below the list
# SRAM with its load above it, and its net went round the SRAM's end for 933 um between cells 445 um apart.
# Two points within an SRAM's span on one axis and on either side of it along the other are joined round the
# SRAM's nearer end, as the router does. A straight estimate read the list SRAM's crossings at a third of their
# routed length
proc route_points {from to} {
    lassign $from x0 y0
    lassign $to x1 y1
    foreach corner [list [list $x1 $y0] [list $x0 $y1]] {
        lassign $corner xc yc
        if {![crosses_macro $x0 $y0 $xc $yc] && ![crosses_macro $xc $yc $x1 $y1]} {
            return [list $from $corner $to]
        }
    }
    foreach box [macro_boxes] {
        lassign $box left bottom right top
        if {$x0 > $left && $x0 < $right && $x1 > $left && $x1 < $right &&
            (($y0 >= $top && $y1 <= $bottom) || ($y1 >= $top && $y0 <= $bottom))} {
            set end [expr {abs($x0 - $left) + abs($x1 - $left) <= abs($x0 - $right) + abs($x1 - $right) ?
                $left - 10.0 : $right + 10.0}]
            return [list $from [list $end $y0] [list $end $y1] $to]
        }
        if {$y0 > $bottom && $y0 < $top && $y1 > $bottom && $y1 < $top &&
            (($x0 >= $right && $x1 <= $left) || ($x1 >= $right && $x0 <= $left))} {
            set end [expr {abs($y0 - $bottom) + abs($y1 - $bottom) <= abs($y0 - $top) + abs($y1 - $top) ?
                $bottom - 10.0 : $top + 10.0}]
            return [list $from [list $x0 $end] [list $x1 $end] $to]
        }
    }
    list $from $to
}

# a point moved out of any SRAM to the nearest of its edges, where the cell will be legalized
proc clear_of_macros {point} {
    lassign $point x y
    foreach box [macro_boxes] {
        lassign $box left bottom right top
        if {$x <= $left || $x >= $right || $y <= $bottom || $y >= $top} continue
        set moves [list [list [expr {$x - $left}] [expr {$left - 5.0}] $y] [list [expr {$right - $x}] [expr {$right + 5.0}] $y] \
            [list [expr {$y - $bottom}] $x [expr {$bottom - 5.0}]] [list [expr {$top - $y}] $x [expr {$top + 5.0}]]]
        return [lrange [lindex [lsort -real -index 0 $moves] 0] 1 2]
    }
    return $point
}

proc route_length {from to} {
    set length 0.0
    set points [route_points $from $to]
    foreach start [lrange $points 0 end-1] end [lrange $points 1 end] {
        lassign $start x0 y0
        lassign $end x1 y1
        set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    return $length
}

# a point at a share of a route's length
proc route_point {from to share} {
    set points [route_points $from $to]
    set left [expr {$share * [route_length $from $to]}]
    foreach start [lrange $points 0 end-1] end [lrange $points 1 end] {
        lassign $start x0 y0
        lassign $end x1 y1
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        if {$left <= $length && $length > 0} {
            set part [expr {$left / $length}]
            return [list [expr {$x0 + ($x1 - $x0) * $part}] [expr {$y0 + ($y1 - $y0) * $part}]]
        }
        set left [expr {$left - $length}]
    }
    return $to
}

# wire of a net from its driver point, as the spanning tree over the points by their routes
proc spanning_length {points} {
    set inside [list [lindex $points 0]]
    set outside [lrange $points 1 end]
    set length 0.0
    while {[llength $outside]} {
        set best ""
        set best_index 0
        set index 0
        foreach point $outside {
            foreach other $inside {
                set distance [route_length $other $point]
                if {$best eq "" || $distance < $best} {
                    set best $distance
                    set best_index $index
                }
            }
            incr index
        }
        set length [expr {$length + $best}]
        lappend inside [lindex $outside $best_index]
        set outside [lreplace $outside $best_index $best_index]
    }
    return $length
}

proc slow_pin_capacitance {iterm} {
    set name [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
    set capacitance 0.0
    foreach pin [get_lib_pins -quiet */$name] {
        if {[string match *slow* [get_full_name [get_property $pin lib_cell]]]} {
            set capacitance [get_property $pin capacitance]
        }
    }
    return $capacitance
}

# smallest cell whose load limit holds the wire and pins it drives
proc distribution_cell {driver loads} {
    global distribution_wire_pf distribution_sizes
    set load 0.0
    set points [list $driver]
    foreach iterm $loads {
        set load [expr {$load + [slow_pin_capacitance $iterm]}]
        lappend points [iterm_xy $iterm]
    }
    set load [expr {$load + $distribution_wire_pf * [spanning_length $points]}]
    foreach {cell limit} $distribution_sizes {
        if {$load <= $limit} { return [list $cell $load] }
    }
    list [lindex $distribution_sizes end-1] $load
}

set distribution_cells {}
proc distribution_buffer {loads point name} {
    global distribution_cells
    set point [clear_of_macros $point]
    lassign [distribution_cell $point $loads] cell load
    set buffer [insert_buffer -buffer_cell $cell -load_pins [lmap iterm $loads { odb_pin $iterm }] \
        -location $point -buffer_name $name -net_name $name]
    set inst [[ord::get_db_block] findInst [get_full_name $buffer]]
    lappend distribution_cells $inst
    return $inst
}

# repeaters where a load lies further than one hop from its driver point along its route
proc distribution_hops {load from name} {
    global distribution_hop
    set to [iterm_xy $load]
    set count [expr {int(ceil([route_length $from $to] / $distribution_hop)) - 1}]
    for {set index $count} {$index >= 1} {incr index -1} {
        set repeater [distribution_buffer [list $load] [route_point $from $to [expr {double($index) / ($count + 1)}]] \
            $name]
        set load [$repeater findITerm A]
    }
    return [expr {max($count, 0)}]
}

proc is_gate {iterm} {
    regexp {^sg13g2_s?lgcp_} [[[$iterm getInst] getMaster] getName]
}

# load of a set's cell at its centre, with the gates gathered there
proc hub_load {taps point} {
    global distribution_wire_pf
    set load 0.0
    set points [list $point]
    foreach tap $taps {
        lassign $tap iterm x y
        set load [expr {$load + [slow_pin_capacitance $iterm]}]
        lappend points [expr {[is_gate $iterm] ? $point : [list $x $y]}]
    }
    expr {$load + $distribution_wire_pf * [spanning_length $points]}
}

# a tree over the taps: a cell at the centre of each set, halved until one cell of the middle size drives a set
proc distribution_tree {taps name} {
    global distribution_fanout distribution_hub_load
    set point [clear_of_macros [centroid [tap_points $taps]]]
    set hub [expr {[llength $taps] == 1 ||
        ([llength $taps] <= $distribution_fanout && [hub_load $taps $point] <= $distribution_hub_load)}]
    if {$hub} {
        foreach tap $taps {
            set iterm [lindex $tap 0]
            if {![is_gate $iterm]} continue
            [$iterm getInst] setLocation [ord::microns_to_dbu [lindex $point 0]] [ord::microns_to_dbu [lindex $point 1]]
        }
    }
    set node [distribution_buffer [lmap tap $taps { lindex $tap 0 }] $point $name]
    if {$hub} { return [list $node 1 0] }
    set hubs 0
    set depth 0
    foreach half [halves $taps] {
        lassign [distribution_tree $half $name] child count levels
        incr hubs $count
        set depth [expr {max($depth, $levels + 1)}]
        distribution_hops [$child findITerm A] $point ${name}_hop
    }
    list $node $hubs $depth
}

# registers and gates on a clock net, and the pins of clock muxes
proc distribution_taps {net} {
    set registers {}
    set others {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[$master isSequential] && ![regexp {^sg13g2_s?lgcp_} [$master getName]]} {
            lappend registers [list $iterm {*}[iterm_xy $iterm]]
        } else {
            lappend others [list $iterm {*}[iterm_xy $iterm]]
        }
    }
    list $registers $others
}

# one distribution from a clock net: a tree over the gates and a second over the ungated registers and their leaf
# cells, both fed from the pad's feed cell through repeaters. The registers behind the gates come later than the
# ungated ones by the gate and its tree, and the second tree's root takes the delay that makes up for it, once for all
# of them, after the gates' trees are built
set distribution_gates [dict create]
set distribution_ungated [dict create]
proc build_distribution {net feed_point name} {
    global distribution_fanout distribution_leaf_span
    lassign [distribution_taps $net] registers gated
    dict set ::distribution_gates $name [lmap tap $gated {
        expr {[is_gate [lindex $tap 0]] ? [[lindex $tap 0] getInst] : [continue]}
    }]
    set ungated {}
    set leaves {}
    foreach group [tap_groups $registers $distribution_fanout $distribution_leaf_span] {
        if {[llength $group] == 1} {
            lappend ungated {*}$group
            continue
        }
        set leaf [distribution_buffer [lmap tap $group { lindex $tap 0 }] [centroid [tap_points $group]] ${name}_leaf]
        lappend leaves $leaf
        set input [$leaf findITerm A]
        lappend ungated [list $input {*}[iterm_xy $input]]
    }
    set taps [concat $gated $ungated]
    set feed [distribution_buffer [lmap tap $taps { lindex $tap 0 }] $feed_point ${name}_feed]
    set hubs 0
    set depth 0
    set hops 0
    foreach part [list $gated $ungated] suffix {{} _ungated} {
        if {![llength $part]} continue
        lassign [distribution_tree $part $name$suffix] root count levels
        incr hubs $count
        set depth [expr {max($depth, $levels)}]
        incr hops [distribution_hops [$root findITerm A] $feed_point ${name}_hop]
        if {$suffix ne ""} { dict set ::distribution_ungated $name $root }
    }

    # sizes again on the final loads, since repeaters took over the far ends of some nets. A pad's feed cell stays
    # small, so that the pad's own output stays near its fastest, and a driver beside it takes a larger load
    foreach inst $::distribution_cells {
        set output [$inst findITerm X]
        set loads [lmap iterm [[$output getNet] getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        lassign [distribution_cell [iterm_xy $output] $loads] cell load
        if {[string match *_feed* [$inst getName]] && $cell eq "sg13g2_buf_16"} {
            set driver [distribution_buffer $loads [iterm_xy $output] ${name}_drive]
            set cell [lindex [distribution_cell [iterm_xy $output] [list [$driver findITerm A]]] 0]
        }
        if {$cell ne [[$inst getMaster] getName]} {
            replace_cell [get_cells [string map {\\ {} [ \\[ ] \\]} [$inst getName]]] $cell
        }
    }
    puts "clock distribution $name: [llength $gated] gates and muxes, [llength $registers] ungated registers in\
        [llength $leaves] leaf groups and [expr {[llength $ungated] - [llength $leaves]}] single taps, depth $depth,\
        $hubs hubs, $hops repeaters from the feed"
    return [lmap leaf $leaves { [$leaf findITerm X] getNet }]
}

# the input pad of a clock port and the point beside its output
proc clock_pad {port} {
    foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
        set pad [$iterm getInst]
        if {[string match sg13g2_IOPad* [[$pad getMaster] getName]]} { return $pad }
    }
    error "clock port $port reaches no pad"
}

# registers and macros on a clock net, through the buffers of its tree
proc tree_sinks {net} {
    set sinks {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
                }
            } else {
                lappend sinks $iterm
            }
        }
    }
    return $sinks
}

proc mean_arrival {iterms} {
    set sum 0.0
    set count 0
    foreach iterm $iterms {
        set arrival [get_property [odb_pin $iterm] arrival_max]
        if {![string is double -strict $arrival]} continue
        set sum [expr {$sum + $arrival}]
        incr count
    }
    expr {$count ? $sum / $count : ""}
}

# the latency that the ungated tree's chain is set by: the mean of its registers, or with a gauge (the clock pins of a
# bus's port registers) the latest mean of the gauge's pins on one clock net, so that the port registers can then be
# brought up to the target and none lies above it
proc gauge_arrival {sinks gauge} {
    if {![llength $gauge]} { return [mean_arrival $sinks] }
    set nets [dict create]
    foreach iterm $gauge { dict lappend nets [[$iterm getNet] getName] $iterm }
    tcl::mathfunc::max {*}[lmap {net pins} $nets { mean_arrival $pins }]
}

# delay ahead of the ungated tree's root, up to the common latency of the registers behind the gates
# one chain serves every ungated register of the distribution. It is made of buffers alone: a delay cell gives more
# delay for its power, but its delay sits on a clock path that no gated register shares, where the derates act on it
# in full, as on the buffers, and its slow edge made the root's input the slowest pin of the tree. Without a target
# the chain aims at the median latency behind the gates
proc balance_ungated {name {target ""} {gauge {}}} {
    if {![dict exists $::distribution_ungated $name]} return
    set root [dict get $::distribution_ungated $name]
    if {$target eq ""} {
        set gated {}
        foreach gate [dict get $::distribution_gates $name] {
            lappend gated {*}[tree_sinks [[$gate findITerm GCLK] getNet]]
        }
        if {![llength $gated]} return
        set arrivals [lsort -real [lmap iterm $gated {
            set arrival [get_property [odb_pin $iterm] arrival_max]
            expr {[string is double -strict $arrival] ? $arrival : [continue]}
        }]]
        set target [lindex $arrivals [expr {[llength $arrivals] / 2}]]
    }
    set sinks [tree_sinks [[$root findITerm X] getNet]]
    set mean [gauge_arrival $sinks $gauge]
    set before $mean
    set point [iterm_xy [$root findITerm A]]
    set head [$root findITerm A]
    set cells 0
    $root setDoNotTouch 0
    for {set round 0} {$round < 5} {incr round} {
        if {$target - $mean < 0.05} break
        set count [expr {max(1, int(($target - $mean) / 0.12))}]
        for {set index 0} {$index < $count} {incr index} {
            set buffer [insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [odb_pin $head] -location $point \
                -buffer_name clock_ungated_delay -net_name clock_ungated_delay]
            set head [[[ord::get_db_block] findInst [get_full_name $buffer]] findITerm A]
            incr cells
        }
        estimate_parasitics -placement
        set mean [gauge_arrival $sinks $gauge]
    }
    $root setDoNotTouch 1
    puts [format "ungated latency %s: %d registers from %.3f to %.3f ns against %.3f ns behind the gates,\
        %d buffers" $name [llength $sinks] $before $mean $target $cells]
}

# registers whose outputs reach a pad, directly or through one buffer
proc drives_pad {iterms} {
    foreach iterm $iterms {
        foreach output [[$iterm getInst] getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            foreach load [[$output getNet] getITerms] {
                set inst [$load getInst]
                if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} { return 1 }
                if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} continue
                foreach far [[[$inst findITerm X] getNet] getITerms] {
                    if {[string match sg13g2_IOPad* [[[$far getInst] getMaster] getName]]} { return 1 }
                }
            }
        }
    }
    return 0
}

# delay behind the gates of the output bus's registers, up to the latest of them
# the output bus is timed against the forwarded clock at its pin, and its registers sit behind several gates, so the
# earlier branches get buffers after their gate, where they run only while it is open
proc balance_port_gates {gates} {
    set means [dict create]
    foreach gate $gates {
        set sinks [tree_sinks [[$gate findITerm GCLK] getNet]]
        if {![drives_pad $sinks]} continue
        dict set means [$gate getName] [list $gate $sinks [mean_arrival $sinks]]
    }
    if {[dict size $means] < 2} return
    set target [tcl::mathfunc::max {*}[lmap {name entry} $means { lindex $entry 2 }]]
    set cells 0
    for {set round 0} {$round < 3} {incr round} {
        set inserted 0
        dict for {name entry} $means {
            lassign $entry gate sinks mean
            if {$target - $mean < 0.04} continue
            set point [iterm_xy [$gate findITerm GCLK]]
            for {set stage 0} {$stage < max(1, int(($target - $mean) / 0.12))} {incr stage} {
                insert_buffer -buffer_cell sg13g2_buf_4 -net [[$gate findITerm GCLK] getNet] -location $point \
                    -buffer_name clock_port_delay -net_name clock_port_delay
                incr inserted
            }
        }
        if {!$inserted} break
        incr cells $inserted
        estimate_parasitics -placement
        dict for {name entry} $means {
            lassign $entry gate sinks mean
            dict set means $name [list $gate $sinks [mean_arrival $sinks]]
        }
    }
    set earliest [tcl::mathfunc::min {*}[lmap {name entry} $means { lindex $entry 2 }]]
    puts [format "output bus registers: %d gates within %.3f ns of %.3f ns, %d delay cells" [dict size $means] \
        [expr {$target - $earliest}] $target $cells]
}

# common insertion delay behind the gates
# every gate's tree of a distribution is brought up to the latest gate's mean latency by buffers right behind the
# gate, where they switch only while it is open. A path between two gates' registers then sees the same latency at
# launch and capture, where the trees built each on its own differed by up to 1.1 ns at the slow corner, and hold
# repair padded every such path. Returns the target
proc balance_gates {name} {
    set means [dict create]
    foreach gate [dict get $::distribution_gates $name] {
        set sinks [tree_sinks [[$gate findITerm GCLK] getNet]]
        if {![llength $sinks]} continue
        set mean [mean_arrival $sinks]
        if {$mean eq ""} continue
        dict set means [$gate getName] [list $gate $sinks $mean]
    }
    if {![dict size $means]} { return "" }
    set target [tcl::mathfunc::max {*}[lmap {gate entry} $means { lindex $entry 2 }]]
    set before [tcl::mathfunc::min {*}[lmap {gate entry} $means { lindex $entry 2 }]]
    set cells 0
    for {set round 0} {$round < 4} {incr round} {
        set inserted 0
        dict for {gate entry} $means {
            lassign $entry inst sinks mean
            if {$target - $mean < 0.04} continue
            set point [iterm_xy [$inst findITerm GCLK]]
            for {set stage 0} {$stage < max(1, int(($target - $mean) / 0.12))} {incr stage} {
                insert_buffer -buffer_cell sg13g2_buf_4 -net [[$inst findITerm GCLK] getNet] -location $point \
                    -buffer_name clock_balance -net_name clock_balance
                incr inserted
            }
        }
        if {!$inserted} break
        incr cells $inserted
        estimate_parasitics -placement
        dict for {gate entry} $means {
            lassign $entry inst sinks mean
            dict set means $gate [list $inst $sinks [mean_arrival $sinks]]
        }
    }
    set after [tcl::mathfunc::min {*}[lmap {gate entry} $means { lindex $entry 2 }]]
    puts [format "gated branches %s: %d gates from %.3f-%.3f to %.3f-%.3f ns, %d buffers behind the gates" $name \
        [dict size $means] $before $target $after [tcl::mathfunc::max {*}[lmap {gate entry} $means { lindex $entry 2 }]] \
        $cells]
    return $target
}

# registers that capture an input port's pad output, through buffers, inverters and delay cells
proc input_port_registers {patterns} {
    set registers {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set matched 0
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} { set matched 1 }
        }
        if {!$matched || [$bterm getNet] eq "NULL"} continue
        set queue {}
        foreach iterm [[$bterm getNet] getITerms] {
            set pad [$iterm getInst]
            if {[string match sg13g2_IOPad* [[$pad getMaster] getName]]} { lappend queue [[$pad findITerm p2c] getNet] }
        }
        while {[llength $queue]} {
            set queue [lassign $queue net]
            if {$net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[regexp {^sg13g2_(buf|dlygate)} [$master getName]]} {
                    lappend queue [[$inst findITerm X] getNet]
                } elseif {[regexp {^sg13g2_inv_} [$master getName]]} {
                    lappend queue [[$inst findITerm Y] getNet]
                } elseif {[$master isSequential] && [$inst findITerm CLK] ne "NULL"} {
                    lappend registers $inst
                }
            }
        }
    }
    lsort -unique $registers
}

# the port registers of a bus brought to their distribution's common latency, by buffers ahead of the earlier ones'
# clock pins. Sign-off holds the port registers to the mean latency of their clock's registers, and the target is that
# of the gated trees, which hold most of them; a net already later is left as it is
proc balance_port_registers {label registers target} {
    set cells 0
    for {set round 0} {$round < 4} {incr round} {
        set nets [dict create]
        foreach inst $registers {
            dict lappend nets [[[$inst findITerm CLK] getNet] getName] [$inst findITerm CLK]
        }
        set means [dict create]
        dict for {net pins} $nets { dict set means $net [mean_arrival $pins] }
        if {$round == 0} {
            set spread_before [expr {[tcl::mathfunc::max {*}[dict values $means]] - [tcl::mathfunc::min {*}[dict values $means]]}]
        }
        set inserted 0
        dict for {net pins} $nets {
            set mean [dict get $means $net]
            if {$target - $mean < 0.03} continue
            set point [centroid [lmap pin $pins { iterm_xy $pin }]]
            for {set stage 0} {$stage < max(1, int(($target - $mean) / 0.1))} {incr stage} {
                set buffer [insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [lmap pin $pins { odb_pin $pin }] \
                    -location $point -buffer_name clock_port_balance -net_name clock_port_balance]
                set pins [list [[[ord::get_db_block] findInst [get_full_name $buffer]] findITerm A]]
                incr inserted
            }
        }
        if {!$inserted} break
        incr cells $inserted
        estimate_parasitics -placement
    }
    set arrivals [lmap inst $registers {
        set arrival [get_property [odb_pin [$inst findITerm CLK]] arrival_max]
        expr {[string is double -strict $arrival] ? $arrival : [continue]}
    }]
    puts [format "port registers %s: %d registers, clock nets spread %.3f ns before, registers %.3f to %.3f ns after\
        against %.3f ns, %d buffers" $label [llength $registers] $spread_before [tcl::mathfunc::min {*}$arrivals] \
        [tcl::mathfunc::max {*}$arrivals] $target $cells]
}
