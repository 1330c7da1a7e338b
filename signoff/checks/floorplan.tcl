source $::env(ROOT)/flow/libraries.tcl

set failed 0
proc verdict {name pass figure unit limit} {
    global failed
    if {!$pass} { incr failed }
    puts "CHECK floorplan.$name [expr {$pass ? {PASS} : {FAIL}}] $figure $unit ($limit)"
}

# an item that cannot be measured fails
proc item {name body} {
    if {[catch {uplevel 1 $body} message] == 1} {
        verdict $name 0 none - "not measured: [lindex [split $message \n] 0]"
    }
}

set def $::env(PLACED_DEF)
if {![file readable $def]} {
    puts "CHECK floorplan FAIL none - (no placed design at $def)"
    exit 1
}
read_def $def
read_sdc $::env(ROOT)/constraints/func.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }
proc box {object} { list [$object xMin] [$object yMin] [$object xMax] [$object yMax] }

# die
item die {
    set die [$block getDieArea]
    set width [um [$die dx]]
    set height [um [$die dy]]
    set area [expr {$width * $height / 1e6}]
    verdict die [expr {[$die dx] == [$die dy] && $area <= 7.0}] [format %.3f $area] mm2 \
        [format "square, at most 7.000 mm2; %.2f x %.2f um" $width $height]
}

# utilization of the final layout, or of the placed design where continuous integration names it instead
# Every standard cell counts but fill and decap (class CORE SPACER), so spare, tree, hold and antenna cells are in, and
# the core is the rows' extent less the SRAMs. The layout goes into a database of its own, because the other items
# read the placed design.
item utilization {
    set final_def $::env(ROUTED_DEF)
    if {![file readable $final_def]} { error "no final layout at $final_def" }
    set final_db [odb::dbDatabase_create]
    foreach lef {sg13g2_tech sg13g2_stdcell sg13g2_io bondpad_70x70 RM_IHPSG13_1P_256x48_c2_bm_bist
        RM_IHPSG13_1P_256x64_c2_bm_bist} {
        odb::read_lef $final_db $platform/lef/$lef.lef
    }
    odb::read_def [$final_db getTech] $final_def
    set final [[$final_db getChip] getBlock]
    set final_dbu [$final getDbUnitsPerMicron]

    set cell_area 0.0
    set macro_area 0.0
    set counts {cells 0 spares 0 antenna 0 left 0 unplaced 0}
    foreach inst [$final getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $final_dbu / $final_dbu}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[$master isCore] && [$master getType] eq "CORE_SPACER"} {
            dict incr counts left
        } elseif {[$master isCore]} {
            if {![$inst isPlaced]} { dict incr counts unplaced }
            set cell_area [expr {$cell_area + $area}]
            dict incr counts cells
            if {[string match spare_* [$inst getName]]} { dict incr counts spares }
            if {[$master getType] eq "CORE_ANTENNACELL"} { dict incr counts antenna }
        }
    }
    if {[dict get $counts unplaced]} { error "[dict get $counts unplaced] standard cells of $final_def not placed" }
    set core [$final getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $final_dbu / $final_dbu}]
    if {$core_area <= $macro_area} { error "no core rows in $final_def" }
    puts [format "    %s: %d standard cells with %d spares and %d antenna diodes, %d fill and decap cells left out" \
        [file tail $final_def] [dict get $counts cells] [dict get $counts spares] [dict get $counts antenna] \
        [dict get $counts left]]
    set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
    verdict utilization [expr {$utilization >= 55.0 && $utilization <= 62.0}] [format %.1f $utilization] % \
        [format "55.0 to 62.0; cells %.4f mm2 of [file tail $final_def], core %.4f mm2, SRAMs %.4f mm2" \
            [expr {$cell_area / 1e6}] [expr {$core_area / 1e6}] [expr {$macro_area / 1e6}]]
}

# sram orientation
set rams [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; set inst }]
item macro_orientation {
    if {![llength $rams]} { error "no SRAM in the design" }
    set rotated 0
    foreach inst $rams {
        if {[$inst getOrient] in {R0 MX}} continue
        puts "    [$inst getName] placed [$inst getOrient]"
        incr rotated
    }
    verdict macro_orientation [expr {!$rotated}] $rotated SRAMs \
        "0 of [llength $rams] in other than R0 or MX"
}

# row stretches clear of hard placement blockages
set free {}
foreach row [$block getRows] {
    if {[[$row getSite] getClass] eq "PAD"} continue
    lassign [box [$row getBBox]] x0 y0 x1 y1
    set spans [list [list $x0 $x1]]
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        lassign [box [$blockage getBBox]] bx0 by0 bx1 by1
        if {$by0 >= $y1 || $by1 <= $y0} continue
        set spans [concat {*}[lmap span $spans {
            lassign $span s0 s1
            set kept {}
            if {$bx0 > $s0} { lappend kept [list $s0 [expr {min($s1, $bx0)}]] }
            if {$bx1 < $s1} { lappend kept [list [expr {max($s0, $bx1)}] $s1] }
            lmap span $kept { if {[lindex $span 1] <= [lindex $span 0]} continue; set span }
        }]]
    }
    foreach span $spans { lappend free [list [lindex $span 0] $y0 [lindex $span 1] $y1] }
}

# the edge that every signal pin of an SRAM lies on
proc pin_edge {inst} {
    lassign [box [$inst getBBox]] x0 y0 x1 y1
    set edges {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        lassign [box [$iterm getBBox]] px0 py0 px1 py1
        set gaps [list south [expr {$py0 - $y0}] north [expr {$y1 - $py1}] west [expr {$px0 - $x0}] east [expr {$x1 - $px1}]]
        set nearest [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
        dict incr edges $nearest
    }
    if {[dict size $edges] != 1} { error "[$inst getName] has signal pins on [dict size $edges] edges" }
    dict keys $edges
}

# gap from an SRAM's edge to a rectangle beyond it, or -1 where the rectangle is not in front of that edge
proc gap_beyond {edge ram rect} {
    lassign $ram x0 y0 x1 y1
    lassign $rect rx0 ry0 rx1 ry1
    switch $edge {
        south { if {$rx1 <= $x0 || $rx0 >= $x1 || $ry1 > $y0} { return -1 }; return [expr {$y0 - $ry1}] }
        north { if {$rx1 <= $x0 || $rx0 >= $x1 || $ry0 < $y1} { return -1 }; return [expr {$ry0 - $y1}] }
        west { if {$ry1 <= $y0 || $ry0 >= $y1 || $rx1 > $x0} { return -1 }; return [expr {$x0 - $rx1}] }
        east { if {$ry1 <= $y0 || $ry0 >= $y1 || $rx0 < $x1} { return -1 }; return [expr {$rx0 - $x1}] }
    }
}

# keep-outs and pin edges
# every SRAM keeps the rows 6 um clear all round and 12 um clear along its pin edge, as the floorplan cuts them.
# The read-data registers must sit within 50 um of the pin edge, so rows have to start within that reach, inside
# the core and clear of every other SRAM
set halo 6.0
set channel 12.0
set reach 50.0
set core [box [$block getCoreArea]]
set halo_found {}
set channel_found {}
set blind {}
foreach inst $rams {
    set name [$inst getName]
    if {[catch {
        set ram [box [$inst getBBox]]
        lassign $ram x0 y0 x1 y1
        set edge [pin_edge $inst]
        set nearest_any 1e12
        set nearest_front 1e12
        foreach rect $free {
            lassign $rect rx0 ry0 rx1 ry1
            set dx [expr {max(0, $rx0 - $x1, $x0 - $rx1)}]
            set dy [expr {max(0, $ry0 - $y1, $y0 - $ry1)}]
            set nearest_any [expr {min($nearest_any, max($dx, $dy))}]
            set gap [gap_beyond $edge $ram $rect]
            if {$gap >= 0} { set nearest_front [expr {min($nearest_front, $gap)}] }
        }
        lappend halo_found [um $nearest_any] $name
        lappend channel_found [um $nearest_front] $name

        set depth [expr {round($reach * $::dbu)}]
        set zone [switch $edge {
            south { list $x0 [expr {$y0 - $depth}] $x1 $y0 }
            north { list $x0 $y1 $x1 [expr {$y1 + $depth}] }
            west { list [expr {$x0 - $depth}] $y0 $x0 $y1 }
            east { list $x1 $y0 [expr {$x1 + $depth}] $y1 }
        }]
        lassign $zone zx0 zy0 zx1 zy1
        lassign $core cx0 cy0 cx1 cy1
        set reason ""
        if {$zx0 < $cx0 || $zy0 < $cy0 || $zx1 > $cx1 || $zy1 > $cy1} { set reason "faces the core edge" }
        foreach other $rams {
            if {$other eq $inst} continue
            lassign [box [$other getBBox]] ox0 oy0 ox1 oy1
            if {$ox0 < $zx1 && $ox1 > $zx0 && $oy0 < $zy1 && $oy1 > $zy0} { set reason "faces [$other getName]" }
        }
        if {$reason eq "" && [um $nearest_front] > $reach} { set reason "has no rows within $reach um of its pins" }
        if {$reason ne ""} { lappend blind "$name $reason" }
    } message]} {
        lappend blind "$name: [lindex [split $message \n] 0]"
    }
}
item macro_keepout {
    if {![llength $halo_found]} { error "no SRAM measured" }
    lassign [lsort -real -stride 2 -index 0 $halo_found] halo_min halo_at
    lassign [lsort -real -stride 2 -index 0 $channel_found] channel_min channel_at
    verdict macro_halo [expr {$halo_min >= $halo - 1e-3 && [llength $halo_found] == 2 * [llength $rams]}] \
        [format %.2f $halo_min] um "at least $halo all round, least at $halo_at"
    verdict macro_pin_channel [expr {$channel_min >= $channel - 1e-3 && [llength $channel_found] == 2 * [llength $rams]}] \
        [format %.2f $channel_min] um "at least $channel along the pin edge, least at $channel_at"
}
item macro_pin_edge {
    foreach line $blind { puts "    $line" }
    verdict macro_pin_edge [expr {![llength $blind]}] [llength $blind] SRAMs \
        "0 of [llength $rams] with the pin edge away from logic"
}

# pads
proc pad_side {inst} {
    set die [$::block getDieArea]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set gaps [list west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
        south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
    lindex [lsort -stride 2 -index 1 -integer $gaps] 0
}
proc along {inst} {
    set box [$inst getBBox]
    if {[pad_side $inst] in {south north}} { return [expr {([$box xMin] + [$box xMax]) / 2}] }
    expr {([$box yMin] + [$box yMax]) / 2}
}

item signal_pads {
    set plan {
        rx_data* {west north south} rx_ctrl* {west north south} rx_clk south
        core_clk south rst_n south test_mode south scan_en south tap_* south
        tx_* east
    }
    set off {}
    set south_rx {}
    set south_other {}
    foreach port [$block getBTerms] {
        if {[$port getSigType] ne "SIGNAL"} continue
        set name [$port getName]
        set sides ""
        foreach {pattern allowed} $plan { if {[string match $pattern $name]} { set sides $allowed; break } }
        set pads [lmap iterm [[$port getNet] getITerms] {
            if {![string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} continue
            $iterm getInst
        }]
        if {$sides eq "" || [llength $pads] != 1} {
            lappend off "$name: [llength $pads] pads, plan [expr {$sides eq "" ? "none" : $sides}]"
            continue
        }
        set side [pad_side $pads]
        if {$side ni $sides} { lappend off "$name on the $side edge, plan $sides" }
        if {$side eq "south"} {
            if {[string match rx_data* $name] || [string match rx_ctrl* $name]} {
                lappend south_rx $name [along $pads]
            } else {
                lappend south_other $name [along $pads]
            }
        }
    }
    set first_other [lindex [lsort -integer -stride 2 -index 1 $south_other] 1]
    foreach {name position} $south_rx {
        if {$first_other ne "" && $position > $first_other} { lappend off "$name east of a clock or test pad" }
    }
    foreach line $off { puts "    $line" }
    verdict signal_pads [expr {![llength $off]}] [llength $off] pads \
        "0 off the plan's sides; rx west, north and west end of south, tx east, clocks and test south"
}

# supply pads
# core pairs sit mid-west, mid-north, two east and two south, and I/O pairs two east and one on each other edge
item supply_pads {
    set plan {
        sg13g2_IOPadVdd {west 1 north 1 east 2 south 2}
        sg13g2_IOPadVss {west 1 north 1 east 2 south 2}
        sg13g2_IOPadIOVdd {west 1 north 1 east 2 south 1}
        sg13g2_IOPadIOVss {west 1 north 1 east 2 south 1}
    }
    set counts {}
    set edges {west {} north {} east {} south {}}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match sg13g2_IOPad* $master]} continue
        set side [pad_side $inst]
        dict incr counts "$master $side"
        dict lappend edges $side [list [along $inst] $master]
    }
    set off {}
    dict for {master sides} $plan {
        dict for {side count} $sides {
            set found [expr {[dict exists $counts "$master $side"] ? [dict get $counts "$master $side"] : 0}]
            if {$found != $count} { lappend off "$side edge: $found $master, plan $count" }
        }
    }
    set die [$block getDieArea]
    set tolerance [expr {0.1 * [$die dx]}]
    dict for {side pads} $edges {
        set middle [expr {$side in {west east} ? ([$die yMin] + [$die yMax]) / 2 : ([$die xMin] + [$die xMax]) / 2}]
        set pads [lsort -integer -index 0 $pads]
        set pairs {}
        for {set index 0} {$index < [llength $pads] - 1} {incr index} {
            lassign [lindex $pads $index] position master
            lassign [lindex $pads [expr {$index + 1}]] next_position next_master
            if {[lsort [list $master $next_master]] eq {sg13g2_IOPadVdd sg13g2_IOPadVss}} {
                lappend pairs [expr {($position + $next_position) / 2}]
                incr index
            }
        }
        set core_pads [llength [lsearch -all -index 1 $pads sg13g2_IOPadVdd]]
        if {[llength $pairs] != $core_pads} { lappend off "$side edge: [llength $pairs] adjacent VDD and VSS pairs of $core_pads" }
        if {$side in {west north}} {
            foreach centre $pairs {
                if {abs($centre - $middle) > $tolerance} { lappend off "$side edge: pair [um [expr {$centre - $middle}]] um off the middle" }
            }
        }
    }
    foreach line $off { puts "    $line" }
    verdict supply_pads [expr {![llength $off]}] [llength $off] faults \
        "0; six VDD and six VSS core pads in adjacent pairs, west and north pairs within 10% of the die side of the middle"
}

# routing layers in the flow's settings
item routing_layers {
    set tech [ord::get_db_tech]
    set lowest [[$tech findLayer Metal1] getRoutingLevel]
    set highest [[$tech findLayer Metal5] getRoutingLevel]
    set settings 0
    set off {}
    foreach file [lsort [glob -nocomplain $::env(ROOT)/flow/*.tcl $::env(ROOT)/tools/*.tcl]] {
        set stream [open $file]
        set text [string map [list "\\\n" " "] [read $stream]]
        close $stream
        foreach line [split $text \n] {
            if {[regexp {^\s*#} $line]} continue
            set layers {}
            if {[regexp {^\s*set_routing_layers\s} $line]} {
                incr settings
                if {![regexp -- {-signal\s+(\S+)} $line -> range]} { lappend off "[file tail $file]: no -signal range" }
                foreach {-> option range} [regexp -all -inline -- {(-signal|-clock)\s+(\S+)} $line] {
                    lappend layers {*}[split $range -]
                }
            }
            foreach {-> option layer} [regexp -all -inline -- {(-top_routing_layer|-max_routing_layer|-max_layer)\s+(\S+)} $line] {
                lappend layers $layer
            }
            foreach layer $layers {
                set found [$tech findLayer $layer]
                if {$found eq "NULL" || [$found getRoutingLevel] < $lowest || [$found getRoutingLevel] > $highest} {
                    lappend off "[file tail $file]: $layer"
                }
            }
        }
    }
    if {!$settings} { lappend off "no set_routing_layers in the flow" }
    foreach line $off { puts "    $line" }
    verdict routing_layers [expr {![llength $off]}] [llength $off] settings \
        "0 outside Metal1 to Metal5, over $settings set_routing_layers"
}

# scan
# walks back from a net through buffers and inverters to the cell pin or port that drives it
proc source_of {net} {
    set inverted 0
    for {set depth 0} {$depth < 100} {incr depth} {
        if {$net eq "NULL"} { return [list none {} $inverted] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { set driver $iterm }
        }
        if {$driver eq ""} { return [list none {} $inverted] }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_IOPad* $master]} {
            return [list port [[[$inst findITerm pad] getNet] getName] $inverted]
        }
        if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {^sg13g2_inv_} $master]} {
            set inverted [expr {!$inverted}]
            set net [[$inst findITerm A] getNet]
        } else {
            return [list cell $driver $inverted]
        }
    }
    return [list loop {} $inverted]
}

set scan_flops {}
item scan_flops {
    set clocks [get_clocks -quiet {core_clk rx_clk}]
    if {[llength $clocks] != 2} { error "func.sdc defines [llength $clocks] of core_clk and rx_clk" }
    set plain {}
    set unenabled {}
    # spare flops are no design logic and stay off the chains until a change takes one in
    foreach cell [all_registers -edge_triggered -cells -clock $clocks] {
        set inst [sta::sta_to_db_inst $cell]
        if {[[$inst getMaster] isBlock] || [string match spare_* [$inst getName]]} continue
        if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm SCE] eq "NULL"} {
            lappend plain [$inst getName]
            continue
        }
        lappend scan_flops $inst
        if {[source_of [[$inst findITerm SCE] getNet]] ne {port scan_en 0}} { lappend unenabled [$inst getName] }
    }
    if {![llength $scan_flops] && ![llength $plain]} { error "no core_clk or rx_clk flop found" }
    foreach name [lrange $plain 0 4] { puts "    plain flop $name" }
    foreach name [lrange $unenabled 0 4] { puts "    scan enable not from scan_en: $name" }
    set missed [expr {[llength $plain] + [llength $unenabled]}]
    verdict scan_flops [expr {!$missed}] $missed flops \
        "0 of [expr {[llength $plain] + [llength $scan_flops]}] core_clk and rx_clk flops plain or off scan_en"
}

# chains follow each scan input back to the flop or pad that feeds it
item scan_chains {
    if {![llength $scan_flops]} { error "no scan flop" }
    set required [expr {$::env(SCAN_CHAINS) eq "required"}]
    set looped 0
    set heads {}
    set next {}
    set loose {}
    foreach inst $scan_flops {
        lassign [source_of [[$inst findITerm SCD] getNet]] kind driver
        if {$kind eq "port"} {
            dict lappend heads $driver $inst
        } elseif {$kind eq "cell" && [$driver getInst] eq $inst} {
            incr looped
        } elseif {$kind eq "cell" && [[$driver getInst] findITerm SCD] ne "NULL"} {
            dict lappend next [$driver getInst] $inst
        } else {
            lappend loose [$inst getName]
        }
    }
    if {$looped == [llength $scan_flops]} {
        verdict scan_chains [expr {!$required}] 0 chains \
            "8 balanced within one flop; unstitched, [expr {$required ? "and chains are required" : "judged once stitched"}]"
        return
    }
    set lengths {}
    set bad {}
    set traced {}
    dict for {port firsts} $heads {
        if {![regexp {^rx_data\[([0-7])\]$} $port -> chain]} { lappend bad "chain from $port" }
        foreach inst $firsts {
            set names {}
            while {$inst ne ""} {
                lappend names [string map {\\ {}} [$inst getName]]
                set followers [expr {[dict exists $next $inst] ? [dict get $next $inst] : {}}]
                if {[llength $followers] > 1} { lappend bad "[$inst getName] feeds [llength $followers] scan inputs" }
                set inst [lindex $followers 0]
                if {[llength $names] > [llength $scan_flops]} { lappend bad "chain from $port loops"; break }
            }
            lappend lengths [llength $names]
            dict set traced $port $names
        }
        if {[llength $firsts] > 1} { lappend bad "$port starts [llength $firsts] chains" }
    }

    # the chain file that the shift simulation reads must list the chains as wired
    set listed {}
    if {[catch {open $::env(CHAIN_FILE)} stream]} {
        lappend bad "no chain file $::env(CHAIN_FILE)"
    } else {
        foreach line [split [read $stream] \n] {
            if {[regexp {^chain (\d+) (\S+) \S+ \d+$} $line -> chain port]} {
                dict set listed $port {}
            } elseif {[regexp {^(\d+) \d+ (\S+)$} $line -> chain name]} {
                dict lappend listed "rx_data\[$chain\]" [string map {\\ {}} $name]
            } elseif {[string trim $line] ne ""} {
                lappend bad "unread line in the chain file: $line"
            }
        }
        close $stream
        foreach port [lsort -unique [concat [dict keys $listed] [dict keys $traced]]] {
            set wired [expr {[dict exists $traced $port] ? [dict get $traced $port] : {}}]
            set named [expr {[dict exists $listed $port] ? [dict get $listed $port] : {}}]
            if {$wired eq $named} continue
            set position 0
            while {[lindex $wired $position] eq [lindex $named $position]} { incr position }
            lappend bad "chain from $port at position $position: listed [lindex $named $position], wired [lindex $wired $position]"
        }
    }
    set chained [tcl::mathop::+ 0 {*}$lengths]
    if {$looped} { lappend bad "$looped flops still read their own output" }
    if {[llength $loose]} { lappend bad "[llength $loose] flops fed by no flop or pad, first [lindex $loose 0]" }
    if {$chained != [llength $scan_flops]} { lappend bad "$chained of [llength $scan_flops] flops on chains" }
    set lengths [lsort -integer $lengths]
    if {[llength $lengths] && [lindex $lengths end] - [lindex $lengths 0] > 1} {
        lappend bad "lengths [lindex $lengths 0] to [lindex $lengths end]"
    }
    foreach line $bad { puts "    $line" }
    verdict scan_chains [expr {[llength $lengths] == 8 && ![llength $bad]}] [llength $lengths] chains \
        "8 balanced within one flop; [lindex $lengths 0] to [lindex $lengths end] flops"
}

exit [expr {$failed ? 1 : 0}]
