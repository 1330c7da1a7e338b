source $::env(ROOT)/flow/libraries.tcl

read_db $::env(FLOW_DIR)/2_3_pdn.odb

set block [ord::get_db_block]
set db [ord::get_db]
proc um {value} { ord::dbu_to_microns $value }
proc dbu {value} { ord::microns_to_dbu $value }

# group stock
# each row of a group is listed west to east. Every input sits at its non-controlling value (nand and the and-term of
# the aoi high, nor and the or-term of the oai low), so that a spare serves with fewer inputs when only the used pins
# are moved. The flops take their clock and reset low, which keeps them off the clock trees and holds their state
set stock {
    {flop 1 mux2 1 xor2 1 tielo 1}
    {flop 2 xnor2 1 buf 1 tielo 2}
    {nand2 1 nand2 2 tiehi 1 nor2 1 nor2 2 inv 1 inv 2 tielo 3 aoi21 1 oai21 1 tielo 4}
}
set cells {
    flop sg13g2_sdfrbpq_2 nand2 sg13g2_nand2_2 nor2 sg13g2_nor2_2 inv sg13g2_inv_4 buf sg13g2_buf_4
    aoi21 sg13g2_a21oi_2 oai21 sg13g2_o21ai_1 xor2 sg13g2_xor2_1 xnor2 sg13g2_xnor2_1 mux2 sg13g2_mux2_2
    tielo sg13g2_tielo tiehi sg13g2_tiehi
}
set ties {
    flop {D lo SCD lo SCE lo CLK lo RESET_B lo} nand2 {A hi B hi} nor2 {A lo B lo} inv {A lo} buf {A lo}
    aoi21 {A1 hi A2 hi B1 lo} oai21 {A1 lo A2 lo B1 hi} xor2 {A lo B lo} xnor2 {A lo B lo} mux2 {A0 lo A1 lo S lo}
}

# sign-off holds every net to a fanout of 8, and one load a tie net is left for the change that uses a spare
set tie_fanout 7

# group size
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set group_width 0
foreach row $stock {
    set width 0
    foreach {function k} $row { incr width [[$db findMaster [dict get $cells $function]] getWidth] }
    set group_width [expr {max($group_width, $width)}]
}
set group_height [expr {[llength $stock] * $row_height}]

# keep zones
# the hard blockages, and round each SRAM its halo, the 50 um in front of its pin edge, where the read-data registers
# must sit, and the routing channel between its end and the core edge. The floorplan blocks that channel only up to
# 40 um, and the list SRAM's is 40.48 um wide: with a group in it, the global route gave up the double-width rule of
# two clock trunks there
set core [$block getCoreArea]
set blockages {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set zones $blockages
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo [dbu 6.0]
    set reach [dbu 50.0]
    set x0 [expr {[$box xMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    if {[$inst getOrient] eq "R0"} { set y0 [expr {[$box yMin] - $reach}] } else { set y1 [expr {[$box yMax] + $reach}] }
    lappend zones [list $x0 $y0 $x1 $y1]
    set y0 [expr {[$box yMin] - $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    if {[$box xMin] - [$core xMin] <= $reach} { lappend zones [list [$core xMin] $y0 $x0 $y1] }
    if {[$core xMax] - [$box xMax] <= $reach} { lappend zones [list $x1 $y0 [$core xMax] $y1] }
}

# row spans clear of some zones, on the site grid
proc free_spans {row zones} {
    global site_width
    set box [$row getBBox]
    set origin [lindex [$row getOrigin] 0]
    set spans [list [list [$box xMin] [$box xMax]]]
    foreach zone $zones {
        lassign $zone zx0 zy0 zx1 zy1
        if {$zy0 >= [$box yMax] || $zy1 <= [$box yMin]} continue
        set spans [concat {*}[lmap span $spans {
            lassign $span s0 s1
            set kept {}
            if {$zx0 > $s0} { lappend kept [list $s0 [expr {min($s1, $zx0)}]] }
            if {$zx1 < $s1} { lappend kept [list [expr {max($s0, $zx1)}] $s1] }
            set kept
        }]]
    }
    set snapped {}
    foreach span $spans {
        lassign $span s0 s1
        set s0 [expr {$origin + (($s0 - $origin + $site_width - 1) / $site_width) * $site_width}]
        set s1 [expr {$origin + (($s1 - $origin) / $site_width) * $site_width}]
        if {$s1 > $s0} { lappend snapped [list $s0 $s1] }
    }
    return $snapped
}

# standard-cell area, and where groups may go
set sites {}
set levels {}
set orients {}
foreach row [$block getRows] {
    if {[[$row getSite] getClass] eq "PAD"} continue
    set y [[$row getBBox] yMin]
    foreach span [free_spans $row $blockages] { dict lappend sites $y $span }
    foreach span [free_spans $row $zones] { dict lappend levels $y $span }
    dict set orients $y [$row getOrient]
}

# spans of a group's rows, from the level at its south edge
proc group_spans {y} {
    global levels row_height stock
    set spans {{-1e18 1e18}}
    for {set index 0} {$index < [llength $stock]} {incr index} {
        set level [expr {$y + $index * $row_height}]
        if {![dict exists $levels $level]} { return {} }
        set next {}
        foreach span $spans {
            foreach free [dict get $levels $level] {
                set a [expr {max([lindex $span 0], [lindex $free 0])}]
                set b [expr {min([lindex $span 1], [lindex $free 1])}]
                if {$b > $a} { lappend next [list $a $b] }
            }
        }
        set spans $next
    }
    return $spans
}

# nearest legal place of a group to a point, apart from the groups placed so far
proc group_place {x y limit} {
    global levels site_width group_width group_height placed
    set best {}
    set best_distance $limit
    foreach level [dict keys $levels] {
        set dy [expr {abs($level + $group_height / 2 - $y)}]
        if {$dy >= $best_distance} continue
        foreach span [group_spans $level] {
            lassign $span a b
            if {$b - $a < $group_width} continue
            set left [expr {$x - $group_width / 2}]
            set left [expr {min(max($left, $a), $b - $group_width)}]
            set left [expr {$a + (($left - $a) / $site_width) * $site_width}]
            set distance [expr {hypot($left + $group_width / 2 - $x, $dy)}]
            if {$distance >= $best_distance} continue
            set clear 1
            foreach box $placed {
                lassign $box px0 py0 px1 py1
                if {$left < $px1 && $left + $group_width > $px0 && $level < $py1 && $level + $group_height > $py0} {
                    set clear 0
                }
            }
            if {!$clear} continue
            set best [list $left $level]
            set best_distance $distance
        }
    }
    return $best
}

# group grid
# rows of groups 200 um apart at most, each shifted half a pitch from the one below, start a quarter pitch from the
# core's south edge, which puts most of them in the bands between the SRAMs. The logic fills the free rows at an even
# density, so groups spread evenly over the free rows follow it
set grid_rows [expr {int(ceil([um [$core dy]] / 200.0))}]
set grid_columns [expr {int(ceil([um [$core dx]] / 250.0))}]
set pitch_y [expr {[$core dy] / $grid_rows}]
set pitch_x [expr {[$core dx] / $grid_columns}]
set targets {}
for {set row 0} {$row < $grid_rows} {incr row} {
    set y [expr {[$core yMin] + ($row + 0.25) * $pitch_y}]
    set shift [expr {$row % 2 ? 0.0 : 0.5}]
    for {set column 0} {$column <= $grid_columns} {incr column} {
        set x [expr {[$core xMin] + ($column + $shift) * $pitch_x}]
        if {$x > [$core xMax]} continue
        lappend targets [list [expr {round($x)}] [expr {round($y)}]]
    }
}

# farthest row site from the group centres, along every row level at every fourth site
proc farthest_site {groups} {
    global sites site_width row_height group_width group_height
    set centres [lmap place $groups {
        lassign $place x y
        list [expr {$x + $group_width / 2}] [expr {$y + $group_height / 2}]
    }]
    set largest 0.0
    set farthest {}
    set step [expr {4 * $site_width}]
    dict for {level spans} $sites {
        set y [expr {$level + $row_height / 2}]
        set near [lsort -real -index 0 [lmap centre $centres {
            list [expr {abs([lindex $centre 1] - $y)}] [lindex $centre 0]
        }]]
        foreach span $spans {
            lassign $span a b
            for {set x [expr {$a + $site_width / 2}]} {1} {incr x $step} {
                set x [expr {min($x, $b - $site_width / 2)}]
                set nearest 1e18
                foreach entry $near {
                    lassign $entry dy cx
                    if {$dy >= $nearest} break
                    set nearest [expr {min($nearest, hypot($x - $cx, $dy))}]
                }
                if {$nearest > $largest} {
                    set largest $nearest
                    set farthest [list $x $y]
                }
                if {$x >= $b - $site_width / 2} break
            }
        }
    }
    list $largest {*}$farthest
}

# places
# a grid point more than half a row pitch from any legal place, under or beside an SRAM, gets no group. Groups are then
# added at the row site farthest from all others until none lies more than 140 um away, or none can come closer
set placed {}
set groups {}
proc add_group {x y limit} {
    global placed groups group_width group_height
    set place [group_place $x $y $limit]
    if {![llength $place]} { return 0 }
    lassign $place left bottom
    lappend groups $place
    set margin [ord::microns_to_dbu 5.0]
    lappend placed [list [expr {$left - $margin}] [expr {$bottom - $margin}] \
        [expr {$left + $group_width + $margin}] [expr {$bottom + $group_height + $margin}]]
    return 1
}
foreach target [lsort -integer -index 0 [lsort -integer -index 1 $targets]] {
    add_group {*}$target [expr {0.5 * $pitch_y}]
}
set grid_groups [llength $groups]
while 1 {
    lassign [farthest_site $groups] largest x y
    if {$largest <= [dbu 140.0]} break
    if {![add_group [expr {round($x)}] [expr {round($y)}] $largest]} break
}
set groups [lsort -integer -index 0 [lsort -integer -index 1 $groups]]
puts "spares: [llength $targets] grid points, $grid_groups groups on them and [expr {[llength $groups] - $grid_groups}]\
    added, [llength $groups] groups of [um $group_width] x [um $group_height] um"

# cells, ties and plan
set plan [open $::env(FLOW_DIR)/spares.csv w]
puts $plan "instance,function,cell,x_um,y_um,orient,group,tie_nets"
set spare_insts {}
set spare_nets {}
set counts {}
set spare_area 0
set number 0
foreach place $groups {
    lassign $place x0 y0
    incr number
    set group [format g%03d $number]
    set made {}
    set row_index 0
    foreach row $stock {
        set y [expr {$y0 + $row_index * $row_height}]
        set x $x0
        foreach {function k} $row {
            set master [$db findMaster [dict get $cells $function]]
            set name spare_${group}_${function}_$k
            set inst [odb::dbInst_create $block $master $name]
            $inst setOrient [dict get $orients $y]
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            lappend made [list $function $inst]
            lappend spare_insts $inst
            dict incr counts [$master getName]
            incr spare_area [expr {[$master getWidth] * [$master getHeight]}]
            incr x [$master getWidth]
        }
        incr row_index
    }

    # tie nets, filled one after the other up to the fanout limit
    set tie_cells {lo {} hi {}}
    foreach item $made {
        lassign $item function inst
        if {$function eq "tielo"} { dict lappend tie_cells lo $inst }
        if {$function eq "tiehi"} { dict lappend tie_cells hi $inst }
    }
    set tie_nets {}
    foreach level {lo hi} {
        set k 0
        foreach tie [dict get $tie_cells $level] {
            incr k
            set net [odb::dbNet_create $block spare_${group}_tie_${level}_$k]
            [lindex [lmap iterm [$tie getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }] 0] connect $net
            dict lappend tie_nets $level [list $net 0]
            lappend spare_nets $net
        }
    }
    set inputs {}
    foreach item $made {
        lassign $item function inst
        if {![dict exists $ties $function]} continue
        dict for {pin level} [dict get $ties $function] {
            set slot 0
            while {[lindex [dict get $tie_nets $level] $slot 1] >= $tie_fanout} { incr slot }
            if {$slot >= [llength [dict get $tie_nets $level]]} { error "$group: tie $level nets full" }
            lassign [lindex [dict get $tie_nets $level] $slot] net loads
            dict set tie_nets $level [lreplace [dict get $tie_nets $level] $slot $slot [list $net [incr loads]]]
            [$inst findITerm $pin] connect $net
            dict lappend inputs [$inst getName] $pin=[$net getName]
        }
    }

    foreach item $made {
        lassign $item function inst
        set name [$inst getName]
        if {[dict exists $inputs $name]} {
            set pins [dict get $inputs $name]
        } else {
            set pins [lmap iterm [$inst getITerms] {
                if {![$iterm isOutputSignal]} continue
                string cat [[$iterm getMTerm] getName] = [[$iterm getNet] getName]
            }]
        }
        lassign [$inst getLocation] x y
        puts $plan [join [list $name $function [[$inst getMaster] getName] [format %.2f [um $x]] [format %.2f [um $y]] \
            [$inst getOrient] $group [join $pins " "]] ,]
    }
}
close $plan

# protection
# fixed cells are left in place by the detailed placer, the repair commands and filler placement, and held ones are
# never resized, buffered or removed
global_connect
set_dont_touch [get_cells spare_*]
set_dont_touch [get_nets spare_*]
foreach object [concat $spare_insts $spare_nets] {
    if {![$object isDoNotTouch]} { error "[$object getName] is not held" }
}

# stock against the standard cells
set cell_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isCore] && [$master getType] ne "CORE_SPACER"} {
        incr cell_area [expr {[$master getWidth] * [$master getHeight]}]
    }
}
set region 0
dict for {level spans} $sites {
    foreach span $spans { incr region [expr {([lindex $span 1] - [lindex $span 0]) * $row_height}] }
}
set scale [expr {1.0 / [$block getDbUnitsPerMicron] ** 2}]
set spare_um2 [expr {$spare_area * $scale}]
set cell_um2 [expr {$cell_area * $scale}]
set region_um2 [expr {$region * $scale}]
dict for {master count} $counts { puts "spares: $count $master" }
puts [format "spares: %d cells, %.0f um2, %.2f%% of %.0f um2 of standard cells with them, %.2f%% of %.0f um2 of free\
    rows" [llength $spare_insts] $spare_um2 [expr {100.0 * $spare_um2 / $cell_um2}] $cell_um2 \
    [expr {100.0 * $spare_um2 / $region_um2}] $region_um2]

# reach
lassign [farthest_site $groups] largest x y
set largest_um [um [expr {round($largest)}]]
puts [format "spares: largest distance from a row site to a group %.1f um, at (%.1f, %.1f)" $largest_um \
    [um [expr {round($x)}]] [um [expr {round($y)}]]]
if {$largest_um > 150.0} { error "a row site lies $largest_um um from the nearest spare group, over 150 um" }

write_db $::env(FLOW_DIR)/2_4_spares.odb
write_def $::env(FLOW_DIR)/2_4_spares.def
