# wire of a net as a list of entries
proc wire_entries {wire} {
    set names {}
    foreach name {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE} {
        dict set names [set odb::dbWireDecoder_$name] $name
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set entries {}
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        switch [dict get $names $opcode] {
            PATH { lappend entries [list path [$decoder getLayer] [$decoder getWireType] ""] }
            RULE { lset entries end 3 [$decoder getRule] }
            POINT { lappend entries [list point {*}[$decoder getPoint]] }
            POINT_EXT { lappend entries [list point {*}[$decoder getPoint_ext]] }
            VIA { lappend entries [list via [$decoder getVia]] }
            TECH_VIA { lappend entries [list tech_via [$decoder getTechVia]] }
            RECT {
                set index [$decoder getJunctionId]
                lappend entries [list rect {*}[lmap offset {0 1 2 3} { $wire getData [expr {$index + $offset}] }]]
            }
            ITERM { lappend entries [list iterm [$decoder getITerm]] }
            BTERM { lappend entries [list bterm [$decoder getBTerm]] }
            default { lappend entries [list branch [$decoder getLayer] [$decoder getWireType] ""] }
        }
    }
    return $entries
}

# the wire again from its entries, with the paths given at their rule's width
proc write_wire_entries {wire entries widened ndr} {
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    set path -1
    foreach entry $entries {
        set values [lassign $entry kind]
        switch $kind {
            path {
                lassign $values layer type rule
                if {[incr path] in $widened} { set rule [$ndr getLayerRule $layer] }
                if {$rule eq ""} { $encoder newPath $layer $type } else { $encoder newPath $layer $type $rule }
            }
            point {
                if {[llength $values] == 3} { $encoder addPoint {*}$values 0 } else { $encoder addPoint {*}$values }
            }
            via { $encoder addVia {*}$values }
            tech_via { $encoder addTechVia {*}$values }
            rect { $encoder addRect {*}$values }
            iterm { $encoder addITerm {*}$values }
            bterm { $encoder addBTerm {*}$values }
        }
    }
    $encoder end
}

# segments of each path, with its layer, rule and vias
proc wire_paths {entries} {
    set paths {}
    set index -1
    foreach entry $entries {
        set values [lassign $entry kind]
        switch $kind {
            path - branch {
                lassign $values layer type rule
                lappend paths [dict create layer $layer rule $rule vias 0 segments {}]
                incr index
                set last ""
            }
            point {
                set point [lrange $values 0 1]
                if {$last ne "" && $point ne $last} {
                    set segments [dict get [lindex $paths $index] segments]
                    lappend segments [list $layer $last $point]
                    lset paths $index [dict replace [lindex $paths $index] segments $segments]
                }
                set last $point
            }
            via - tech_via {
                lset paths $index [dict replace [lindex $paths $index] vias 1]
                set via [lindex $values 0]
                set layer [expr {[$via getBottomLayer] eq $layer ? [$via getTopLayer] : [$via getBottomLayer]}]
            }
        }
    }
    return $paths
}

# metal of every net, special wires and cells in the areas given, as owner, layer and box
proc metal_near {areas} {
    set block [ord::get_db_block]
    set left [tcl::mathfunc::min {*}[lmap area $areas { lindex $area 1 }]]
    set bottom [tcl::mathfunc::min {*}[lmap area $areas { lindex $area 2 }]]
    set right [tcl::mathfunc::max {*}[lmap area $areas { lindex $area 3 }]]
    set top [tcl::mathfunc::max {*}[lmap area $areas { lindex $area 4 }]]
    set shapes {}

    # routed wires
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set iterator [odb::dbWirePathItr]
        $iterator begin $wire
        set path [odb::dbWirePath]
        set piece [odb::dbWirePathShape]
        while {[$iterator getNextPath $path]} {
            while {[$iterator getNextShape $piece]} {
                set shape [$piece cget -shape]
                if {[$shape xMax] < $left || [$shape xMin] > $right || [$shape yMax] < $bottom \
                    || [$shape yMin] > $top} continue
                if {![$shape isVia]} {
                    lappend shapes [list $net [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] \
                        [$shape yMax]]
                    continue
                }
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                set x [[$piece cget -point] x]
                set y [[$piece cget -point] y]
                foreach box [$via getBoxes] {
                    lappend shapes [list $net [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                }
            }
        }
    }

    # power grid
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box xMax] < $left || [$box xMin] > $right || [$box yMax] < $bottom || [$box yMin] > $top} continue
                if {![$box isVia]} {
                    lappend shapes [list $net [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    continue
                }
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                lassign [$box getViaXY] x y
                foreach cut [$via getBoxes] {
                    lappend shapes [list $net [$cut getTechLayer] [expr {$x + [$cut xMin]}] [expr {$y + [$cut yMin]}] \
                        [expr {$x + [$cut xMax]}] [expr {$y + [$cut yMax]}]]
                }
            }
        }
    }

    # pins and obstructions of the cells
    foreach inst [$block getInsts] {
        set outline [$inst getBBox]
        if {[$outline xMax] < $left || [$outline xMin] > $right || [$outline yMax] < $bottom \
            || [$outline yMin] > $top} continue
        set transform [$inst getTransform]
        set master [$inst getMaster]
        set boxes {}
        foreach mterm [$master getMTerms] {
            set iterm [$inst findITerm [$mterm getName]]
            set owner [expr {[$iterm getNet] eq "NULL" ? $iterm : [$iterm getNet]}]
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] { lappend boxes $owner $box }
            }
        }
        foreach box [$master getObstructions] { lappend boxes $inst $box }
        foreach {owner box} $boxes {
            if {[$box getTechLayer] eq "NULL"} continue
            set rect [odb::Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            $transform apply $rect
            lappend shapes [list $owner [$box getTechLayer] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
    }

    set found {}
    foreach shape $shapes {
        lassign $shape owner layer x0 y0 x1 y1
        foreach area $areas {
            lassign $area area_layer ax0 ay0 ax1 ay1
            if {$layer eq $area_layer && $x1 >= $ax0 && $x0 <= $ax1 && $y1 >= $ay0 && $y0 <= $ay1} {
                lappend found $shape
                break
            }
        }
    }
    return $found
}

# router violations in an area
proc drc_count {box} {
    set report $::env(FLOW_DIR)/trunk_tapers_drc.rpt
    drt::check_drc -output_file $report -box $box -marker_name trunk_tapers
    odb::dbMarkerCategory_destroy [[ord::get_db_block] findMarkerCategory trunk_tapers]
    set file [open $report]
    set count [regexp -all -line {^\s*violation type} [read $file]]
    close $file
    return $count
}

# shapes of other metal on a layer within the spacing of a box
proc crowding {net layer box spacing near} {
    lassign $box x0 y0 x1 y1
    set found {}
    foreach shape $near {
        lassign $shape owner shape_layer sx0 sy0 sx1 sy1
        if {$owner eq $net || $shape_layer ne $layer} continue
        set dx [expr {max(0, $sx0 - $x1, $x0 - $sx1)}]
        set dy [expr {max(0, $sy0 - $y1, $y0 - $sy1)}]
        if {$dx * $dx + $dy * $dy < $spacing * $spacing} { lappend found $shape }
    }
    return $found
}

# a straight segment's wide part, cut back from the metal that crowds it at either end
# Metal beyond an end keeps the rule's spacing along the axis. Metal beside the segment that reaches past one of its
# ends, such as a neighbour's wire along the driver's pin, keeps it corner to corner: the wide part starts where the
# distance from the metal's end to the wide metal's corner reaches the spacing. Returns the segment's ends and the wide
# part along its axis, or nothing where metal lies beside the middle of it or a narrow end would be longer than the
# limit.
proc cut_segment {segment half spacing shapes limit} {
    lassign $segment layer from to
    if {[lindex $from 0] != [lindex $to 0] && [lindex $from 1] != [lindex $to 1]} return
    set axis [expr {[lindex $from 0] == [lindex $to 0] ? 1 : 0}]
    set cross [lindex $from [expr {1 - $axis}]]
    set low [expr {min([lindex $from $axis], [lindex $to $axis])}]
    set high [expr {max([lindex $from $axis], [lindex $to $axis])}]
    set start $low
    set end $high
    foreach shape $shapes {
        lassign $shape owner shape_layer sx0 sy0 sx1 sy1
        set along [expr {$axis ? [list $sy0 $sy1] : [list $sx0 $sx1]}]
        set side [expr {$axis ? [list $sx0 $sx1] : [list $sy0 $sy1]}]
        set gap [expr {max(0, [lindex $side 0] - $cross - $half, $cross - $half - [lindex $side 1])}]
        if {$gap >= $spacing} continue
        # on the 5 nm manufacturing grid
        set grid [expr {round(0.005 * [[ord::get_db_block] getDbUnitsPerMicron])}]
        set reach [expr {$grid * round(ceil(sqrt(double($spacing) * $spacing - double($gap) * $gap) / $grid))}]
        if {[lindex $along 1] < $low} {
            set start [expr {max($start, [lindex $along 1] + $spacing + $half)}]
        } elseif {[lindex $along 0] > $high} {
            set end [expr {min($end, [lindex $along 0] - $spacing - $half)}]
        } elseif {[lindex $along 0] <= $low && [lindex $along 1] < $high} {
            set start [expr {max($start, [lindex $along 1] + $reach + $half)}]
        } elseif {[lindex $along 1] >= $high && [lindex $along 0] > $low} {
            set end [expr {min($end, [lindex $along 0] - $reach - $half)}]
        } else {
            return
        }
    }
    if {$start - $low > $limit || $high - $end > $limit || $end <= $start} return
    return [list $axis $cross $low $start $end $high]
}

# a try whose crowded paths keep a narrow end at the crowding metal
# A trunk that leaves an SRAM's edge on a via keeps the default width over the first 2.1 um of Metal4, where the
# rule's spacing reaches the macro's obstruction. The path is written again in up to three parts, the middle one at
# the rule's width. Gives the entries with the rule written in and the new metal's boxes, or nothing.
proc cut_back {net ndr entries paths try near limit} {
    set cuts {}
    set boxes {}
    foreach index $try {
        set path [lindex $paths $index]
        foreach segment [dict get $path segments] {
            lassign $segment layer from to
            set rule [$ndr getLayerRule $layer]
            set half [expr {[$rule getWidth] / 2}]
            set spacing [$rule getSpacing]
            set box [list [expr {min([lindex $from 0], [lindex $to 0]) - $half}] \
                [expr {min([lindex $from 1], [lindex $to 1]) - $half}] \
                [expr {max([lindex $from 0], [lindex $to 0]) + $half}] \
                [expr {max([lindex $from 1], [lindex $to 1]) + $half}]]
            set shapes [crowding $net $layer $box $spacing $near]
            if {![llength $shapes]} {
                lappend boxes [list $layer {*}$box $spacing]
                continue
            }
            if {[llength [dict get $path segments]] != 1 || [dict get $path vias]} return
            set cut [cut_segment $segment $half $spacing $shapes $limit]
            if {$cut eq ""} return
            dict set cuts $index $cut
            lassign $cut axis cross low start end high
            if {$axis} {
                set box [list [expr {$cross - $half}] [expr {$start - $half}] [expr {$cross + $half}] [expr {$end + $half}]]
            } else {
                set box [list [expr {$start - $half}] [expr {$cross - $half}] [expr {$end + $half}] [expr {$cross + $half}]]
            }
            lappend boxes [list $layer {*}$box $spacing]
        }
    }

    set result {}
    set index -1
    set skip 0
    foreach entry $entries {
        set values [lassign $entry kind]
        if {$kind in {path branch}} {
            incr index
            set skip 0
        }
        if {$kind eq "path" && [dict exists $cuts $index]} {
            lassign $values layer type
            lassign [dict get $cuts $index] axis cross low start end high
            lassign [lindex [dict get [lindex $paths $index] segments] 0] segment_layer from to
            set stops [expr {[lindex $from $axis] <= [lindex $to $axis] ? [list $low $start $end $high] \
                : [list $high $end $start $low]}]
            foreach first [lrange $stops 0 end-1] last [lrange $stops 1 end] rule [list "" [$ndr getLayerRule $layer] ""] {
                if {$first == $last} continue
                lappend result [list path $layer $type $rule]
                foreach along [list $first $last] {
                    lappend result [expr {$axis ? [list point $cross $along] : [list point $along $cross]}]
                }
            }
            set skip 1
            continue
        }
        if {$skip} continue
        if {$kind eq "path" && $index in $try} {
            lassign $values layer type
            set entry [list path $layer $type [$ndr getLayerRule $layer]]
        }
        lappend result $entry
    }
    return [list $result $boxes]
}

# pin tapers of the clock trunks
# the router keeps a rule net at the default width over the whole of a pin that it enters, also on the layers above,
# so a trunk that crosses its driver's output pin (2.55 um on sg13g2_buf_8) keeps a narrow step over the limit. Such
# steps are drawn again at the rule's width unless other metal lies within the rule's spacing, which the router's
# check does not count
proc widen_trunk_tapers {limit_um} {
    set block [ord::get_db_block]
    set limit [expr {round($limit_um * [$block getDbUnitsPerMicron])}]
    set margin [$block getDbUnitsPerMicron]
    set plans {}
    set left {}
    foreach net [$block getNets] {
        set ndr [$net getNonDefaultRule]
        set wire [$net getWire]
        if {$ndr eq "NULL" || $wire eq "NULL"} continue
        set entries [wire_entries $wire]
        set paths [wire_paths $entries]

        # narrow paths with a step over the limit
        set widened {}
        set wide_ends {}
        set steps 0
        set index -1
        foreach path $paths {
            incr index
            set long 0
            foreach segment [dict get $path segments] {
                lassign $segment layer from to
                if {[dict get $path rule] eq "" && abs([lindex $from 0] - [lindex $to 0]) \
                    + abs([lindex $from 1] - [lindex $to 1]) > $limit} { incr long }
            }
            if {$long && [dict get $path vias]} {
                lappend left "[$net getName] (narrow path through a via)"
                continue
            }
            if {$long} {
                lappend widened $index
                incr steps $long
            }
            if {$long || [dict get $path rule] ne ""} {
                foreach segment [dict get $path segments] {
                    lassign $segment layer from to
                    dict set wide_ends [list $layer $from] 1
                    dict set wide_ends [list $layer $to] 1
                }
            }
        }
        if {![llength $widened]} continue
        if {[lsearch -index 0 $entries branch] >= 0} {
            lappend left "[$net getName] (branches at junctions)"
            continue
        }

        # joints between wide wires on one layer
        set index -1
        foreach path $paths {
            incr index
            if {[dict get $path rule] ne "" || [dict get $path vias] || $index in $widened} continue
            set segments [dict get $path segments]
            if {[llength $segments] != 1} continue
            lassign [lindex $segments 0] layer from to
            if {[dict exists $wide_ends [list $layer $from]] && [dict exists $wide_ends [list $layer $to]]} {
                lappend widened $index
            }
        }

        # short narrow paths at the ends of the widened ones
        # where the first try leaves a notch between a widened step and a short taper beside it, the second try widens
        # the short paths that meet the widened ones as well
        set extended $widened
        for {set round 0} {$round < 2} {incr round} {
            set ends {}
            foreach index $extended {
                foreach segment [dict get [lindex $paths $index] segments] {
                    lassign $segment layer from to
                    dict set ends [list $layer $from] 1
                    dict set ends [list $layer $to] 1
                }
            }
            set index -1
            foreach path $paths {
                incr index
                if {[dict get $path rule] ne "" || $index in $extended} continue
                set length 0
                set touches 0
                foreach segment [dict get $path segments] {
                    lassign $segment layer from to
                    incr length [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
                    if {[dict exists $ends [list $layer $from]] || [dict exists $ends [list $layer $to]]} { set touches 1 }
                }
                if {$touches && $length <= $limit} { lappend extended $index }
            }
        }

        # the new metal, and the area around it that the rule keeps clear
        set tries [list $widened]
        if {[llength $extended] > [llength $widened]} { lappend tries $extended }
        set boxes {}
        set areas {}
        foreach try $tries {
            set try_boxes {}
            foreach index $try {
                foreach segment [dict get [lindex $paths $index] segments] {
                    lassign $segment layer from to
                    set rule [$ndr getLayerRule $layer]
                    set half [expr {[$rule getWidth] / 2}]
                    set box [list $layer [expr {min([lindex $from 0], [lindex $to 0]) - $half}] \
                        [expr {min([lindex $from 1], [lindex $to 1]) - $half}] \
                        [expr {max([lindex $from 0], [lindex $to 0]) + $half}] \
                        [expr {max([lindex $from 1], [lindex $to 1]) + $half}] [$rule getSpacing]]
                    lappend try_boxes $box
                    lassign $box layer x0 y0 x1 y1 spacing
                    lappend areas [list $layer [expr {$x0 - $spacing}] [expr {$y0 - $spacing}] \
                        [expr {$x1 + $spacing}] [expr {$y1 + $spacing}]]
                }
            }
            lappend boxes $try_boxes
        }
        lappend plans [dict create net $net entries $entries paths $paths tries $tries steps $steps boxes $boxes \
            areas $areas]
    }
    if {![llength $plans]} {
        puts "trunk tapers: no narrow step over $limit_um um"
        foreach line $left { puts "    $line" }
        return [lmap line $left { lindex $line 0 }]
    }
    set near [metal_near [concat {*}[lmap plan $plans { dict get $plan areas }]]]

    set widened_steps 0
    set widened_nets 0
    foreach plan $plans {
        set net [dict get $plan net]
        set ndr [$net getNonDefaultRule]
        set outcome ""
        foreach try [dict get $plan tries] try_boxes [dict get $plan boxes] {

            # other metal inside the rule's spacing
            set entries [dict get $plan entries]
            set widened $try
            set crowded 0
            foreach box $try_boxes {
                lassign $box layer x0 y0 x1 y1 spacing
                incr crowded [llength [crowding $net $layer [list $x0 $y0 $x1 $y1] $spacing $near]]
            }
            if {$crowded} {
                set cut [cut_back $net $ndr $entries [dict get $plan paths] $try $near $limit]
                if {$cut eq ""} {
                    set outcome "$crowded shapes of other metal within the rule's spacing"
                    continue
                }
                lassign $cut entries try_boxes
                set widened {}
            }

            # router violations around the new metal, before and after
            set xs [concat {*}[lmap box $try_boxes { list [lindex $box 1] [lindex $box 3] }]]
            set ys [concat {*}[lmap box $try_boxes { list [lindex $box 2] [lindex $box 4] }]]
            set area [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] \
                [expr {[tcl::mathfunc::min {*}$ys] - $margin}] [expr {[tcl::mathfunc::max {*}$xs] + $margin}] \
                [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
            set before [drc_count $area]
            write_wire_entries [$net getWire] $entries $widened [$net getNonDefaultRule]
            set after [drc_count $area]
            if {$after > $before} {
                write_wire_entries [$net getWire] [dict get $plan entries] {} [$net getNonDefaultRule]
                set outcome "$after router violations at the rule's width, $before before"
                continue
            }
            set outcome widened
            break
        }
        if {$outcome ne "widened"} {
            lappend left "[$net getName] ($outcome)"
            continue
        }
        incr widened_steps [dict get $plan steps]
        incr widened_nets
        puts "trunk tapers: [$net getName] widened within [lmap value $area { ord::dbu_to_microns $value }] um"
    }
    puts "trunk tapers: $widened_steps narrow steps over $limit_um um widened on $widened_nets nets,\
        [llength $left] nets left"
    foreach line $left { puts "    $line" }
    return [lmap line $left { lindex $line 0 }]
}
