# repeaters on routed clock nets
# The tree builder sizes on straight estimates, and a net whose route goes round an SRAM can end up twice as long as
# the distance between its cells (a tap_tck hop of 933 um between cells 445 um apart, 186 ps with the fill). Where
# sizing its driver cannot bring such a net under the aim, a repeater is placed halfway along the net's own route to
# its slowest pin and takes the pins beyond that point.

# clock nets over an aim, each with its worst pin
proc slow_clock_nets {aim} {
    lassign [clock_network] clock_nets
    set slow {}
    foreach net $clock_nets {
        set driver ""
        set worst 0
        set worst_iterm ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                continue
            }
            set pin [get_pins -quiet [string map {\\ {} [ \\[ ] \\]} [$iterm getName]]]
            if {$pin eq ""} continue
            set slew [get_property $pin slew_max]
            if {[string is double -strict $slew] && $slew > $worst} {
                set worst $slew
                set worst_iterm $iterm
            }
        }
        if {$driver eq "" || $worst <= $aim || [$net getWire] eq "NULL"} continue
        if {[string match sg13g2_IOPad* [[[$driver getInst] getMaster] getName]]} continue
        lappend slow [list $net $driver $worst_iterm $worst]
    }
    return $slow
}

# straight pieces of a routed wire in microns, vias dropped
proc wire_pieces {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set pieces {}
    set last ""
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
            $odb::dbWireDecoder_VWIRE]} {
            set last ""
        } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            lassign [$decoder getPoint] x y
            set point [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
            if {$last ne "" && $last ne $point} { lappend pieces [list {*}$last {*}$point] }
            set last $point
        }
    }
    return $pieces
}

# graph of the route: its corner and branch points, joined by the pieces between them
proc route_graph {wire} {
    set pieces [wire_pieces $wire]
    set points [dict create]
    foreach piece $pieces {
        lassign $piece x0 y0 x1 y1
        dict set points [list $x0 $y0] {}
        dict set points [list $x1 $y1] {}
    }
    set edges [dict create]
    foreach piece $pieces {
        lassign $piece x0 y0 x1 y1
        set on {}
        foreach point [dict keys $points] {
            lassign $point x y
            if {$x >= min($x0, $x1) && $x <= max($x0, $x1) && $y >= min($y0, $y1) && $y <= max($y0, $y1) &&
                ($x0 == $x1 || $y0 == $y1)} {
                lappend on [list [expr {abs($x - $x0) + abs($y - $y0)}] $point]
            }
        }
        set on [lmap item [lsort -real -index 0 $on] { lindex $item 1 }]
        foreach a [lrange $on 0 end-1] b [lrange $on 1 end] {
            set length [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
            dict lappend edges $a [list $b $length]
            dict lappend edges $b [list $a $length]
        }
    }
    return $edges
}

proc nearest_point {edges xy} {
    lassign $xy x y
    set best ""
    foreach point [dict keys $edges] {
        set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set nearest $point
        }
    }
    return $nearest
}

# distances along the route from one point, with the previous point of each
proc route_distances {edges start} {
    set distance [dict create $start 0.0]
    set previous [dict create]
    set open [list $start]
    while {[llength $open]} {
        set open [lsort -command [list apply {{distance a b} {
            expr {[dict get $distance $a] < [dict get $distance $b] ? -1 : 1}
        }} $distance] $open]
        set open [lassign $open point]
        foreach edge [dict get $edges $point] {
            lassign $edge next length
            set through [expr {[dict get $distance $point] + $length}]
            if {![dict exists $distance $next] || $through < [dict get $distance $next] - 1e-6} {
                dict set distance $next $through
                dict set previous $next $point
                lappend open $next
            }
        }
    }
    list $distance $previous
}

# one repeater halfway along the route from a net's driver to its slowest pin
proc route_repeater {net driver slowest cell} {
    set edges [route_graph [$net getWire]]
    if {[dict size $edges] == 0} { return "" }
    set start [nearest_point $edges [iterm_xy $driver]]
    lassign [route_distances $edges $start] distance previous
    set end [nearest_point $edges [iterm_xy $slowest]]
    if {![dict exists $distance $end]} { return "" }

    # the piece that holds the halfway point
    set half [expr {[dict get $distance $end] / 2.0}]
    set far $end
    while {[dict exists $previous $far] && [dict get $distance [dict get $previous $far]] > $half} {
        set far [dict get $previous $far]
    }
    if {![dict exists $previous $far]} { return "" }
    set near [dict get $previous $far]
    set share [expr {($half - [dict get $distance $near]) / max([dict get $distance $far] - [dict get $distance $near], 1e-6)}]
    lassign $near x0 y0
    lassign $far x1 y1
    set point [clear_of_macros [list [expr {$x0 + ($x1 - $x0) * $share}] [expr {$y0 + ($y1 - $y0) * $share}]]]

    # pins whose route passes the far end of that piece
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set node [nearest_point $edges [iterm_xy $iterm]]
        while {$node ne $far && [dict exists $previous $node]} { set node [dict get $previous $node] }
        if {$node eq $far} { lappend loads $iterm }
    }

    # the tree is held, so the net and its cells are released for the insertion and held again as they were
    set held [list $net [$driver getInst] {*}[lmap iterm $loads { $iterm getInst }]]
    set states [lmap object $held { $object isDoNotTouch }]
    foreach object $held { $object setDoNotTouch 0 }
    set rule [$net getNonDefaultRule]
    set buffer [insert_buffer -buffer_cell $cell -load_pins [lmap iterm $loads { odb_pin $iterm }] -location $point \
        -buffer_name clock_route_repeater -net_name clock_route_repeater]
    set inst [[ord::get_db_block] findInst [get_full_name $buffer]]
    set output [[$inst findITerm X] getNet]
    if {$rule ne "NULL"} { $output setNonDefaultRule $rule }
    foreach object $held state $states { $object setDoNotTouch $state }
    if {[$net isDoNotTouch]} {
        $inst setDoNotTouch 1
        $output setDoNotTouch 1
    }
    puts "clock route repeater [$inst getName] on [$net getName] at [format {%.1f %.1f} {*}$point]:\
        [format %.1f [dict get $distance $end]] um to [$slowest getName], [llength $loads] pins moved"
    return $inst
}
