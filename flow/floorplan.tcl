source $::env(ROOT)/flow/libraries.tcl

read_verilog $::env(FLOW_DIR)/synth.v
link_design rosetown
read_sdc $::env(ROOT)/constraints/func.sdc

# die and core
# the pad stack is 319.5 um deep (seal-ring offset 69.5, bond pad 70, I/O cell 180), and the core edge lies 340 um in
set die 2640.0
set ring_depth 340.0
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die $die] \
    -core_area [list $ring_depth $ring_depth [expr {$die - $ring_depth}] [expr {$die - $ring_depth}]]

# routing tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^vdd$}
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^vss$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

# pad ring
# The seal-ring offset leaves 1 um more than 25 pad slots between the corner cells of a side, for the I/O filler that
# two of the kit's pads need between them where they would otherwise abut (below)
set seal_ring_offset 69.5
set bond_pad 70.0
make_fake_io_site -name pad_site -width 1 -height 180
make_fake_io_site -name corner_site -width 180 -height 180
make_io_sites -horizontal_site pad_site -vertical_site pad_site -corner_site corner_site \
    -offset [expr {$seal_ring_offset + $bond_pad}]

proc pad_of {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst ne "NULL"} { return $inst }
    set port [$block findBTerm $name]
    if {$port eq "NULL"} { error "no pad or port named $name" }
    foreach iterm [[$port getNet] getITerms] {
        if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} { return [$iterm getInst] }
    }
    error "port $name reaches no pad"
}

# slots run west to east on the north and south edges and south to north on the west and east edges. The input bus
# runs from the middle of the south edge round the south-west corner to the middle of the north edge, so rx_data[7:0]
# (the scan inputs) sit beside the test pins and rx_ctrl beside the strips' gap. core_clk lies on the centre line with
# the gap, and tx_clk in the middle of its bus. The three clock inputs take the only slots of the south edge that face
# rows rather than an SRAM, so that each pad's feed cell stands beside its output (tap_tck's net read 407 ps at the
# slow corner with its feed cell 170 um away past spy SRAM 3); test_mode, which is static, takes tap_tck's old slot
set pad_pitch 80.0
set first_slot [expr {$seal_ring_offset + $bond_pad + 180.0}]
set row_length [expr {$die - 2 * $first_slot}]

# Where these pads abut, the left one's edge breaks the kit's contact space (Cnt.b) or TopVia2 space (TV2.b) against
# the right one's, left and right in the cells' own frame, which on every side is the slot order. The list is what the
# kit's main deck found on each ordered pair of the ring's pad cells abutted; with a 1 um I/O filler between them it
# found nothing. Such a pair gets the filler, and every slot after it on that side moves 1 um on; an empty slot gives up
# what the side's 1 um of room can't hold
set abutment_faults {
    sg13g2_IOPadIOVdd {sg13g2_IOPadIn sg13g2_IOPadVdd sg13g2_IOPadVss sg13g2_IOPadIOVdd sg13g2_IOPadIOVss}
    sg13g2_IOPadVdd {sg13g2_IOPadVdd sg13g2_IOPadIOVdd}
}
set spacer 1.0
proc needs_spacer {left right} {
    global abutment_faults
    expr {[dict exists $abutment_faults $left] && $right in [dict get $abutment_faults $left]}
}

set sides {
    IO_SOUTH {
        rx_data[8] rx_data[7] rx_data[6] rx_data[5] rx_data[4] rx_data[3] rx_data[2] rx_data[1] rx_data[0]
        u_pad_vdd_south_0 u_pad_vss_south_0
        tap_tck core_clk rx_clk rst_n scan_en
        u_pad_iovdd_south u_pad_iovss_south
        tap_trst_n test_mode tap_tms tap_tdi tap_tdo
        u_pad_vdd_south_1 u_pad_vss_south_1
    }
    IO_WEST {
        rx_data[9] rx_data[10] rx_data[11] rx_data[12] rx_data[13] rx_data[14] rx_data[15] rx_data[16]
        rx_data[17] rx_data[18] rx_data[19]
        u_pad_iovdd_west u_pad_vdd_west u_pad_vss_west u_pad_iovss_west
        rx_data[20] rx_data[21] rx_data[22] rx_data[23] rx_data[24] rx_data[25] rx_data[26] rx_data[27]
        rx_data[28] rx_data[29]
    }
    IO_NORTH {
        rx_data[30] rx_data[31] rx_data[32] rx_data[33] rx_data[34] rx_data[35] rx_data[36] rx_data[37]
        rx_data[38] rx_data[39] rx_data[40]
        u_pad_iovdd_north u_pad_vdd_north u_pad_vss_north u_pad_iovss_north
        rx_ctrl[0] rx_ctrl[1] rx_ctrl[2]
        rx_data[41] rx_data[42] rx_data[43] rx_data[44] rx_data[45] rx_data[46] rx_data[47]
    }
    IO_EAST {
        -
        u_pad_iovdd_east_0 u_pad_iovss_east_0
        tx_data[0] tx_data[1] tx_data[2] tx_data[3]
        u_pad_vdd_east_0 u_pad_vss_east_0
        tx_data[4] tx_data[5] tx_data[6]
        tx_clk
        tx_data[7] tx_data[8] tx_data[9]
        u_pad_vdd_east_1 u_pad_vss_east_1
        tx_data[10] tx_data[11]
        tx_ctrl[0] tx_ctrl[1] tx_ctrl[2]
        u_pad_iovdd_east_1 u_pad_iovss_east_1
    }
}
foreach {row names} $sides {
    if {[llength $names] != 25} { error "$row lists [llength $names] slots" }
    set masters [lmap name $names { expr {$name eq "-" ? "-" : [[[pad_of $name] getMaster] getName]} }]
    set spacers 0
    foreach left [lrange $masters 0 end-1] right [lrange $masters 1 end] {
        if {[needs_spacer $left $right]} { incr spacers }
    }
    set empty_width $pad_pitch
    set over [expr {25 * $pad_pitch + $spacers * $spacer - $row_length}]
    if {$over > 0} {
        set empty [llength [lsearch -all -exact $masters -]]
        if {$empty == 0} {
            error "$row needs $spacers fillers between pads and has room for [expr {$row_length - 25 * $pad_pitch}] um"
        }
        set empty_width [expr {$pad_pitch - double($over) / $empty}]
    }
    set location $first_slot
    set previous -
    foreach name $names master $masters {
        if {$name eq "-"} {
            set location [expr {$location + $empty_width}]
        } else {
            if {[needs_spacer $previous $master]} { set location [expr {$location + $spacer}] }
            place_pad -row $row -location $location [[pad_of $name] getName]
            set location [expr {$location + $pad_pitch}]
        }
        set previous $master
    }
    if {$location > $first_slot + $row_length + 1e-6} { error "$row ends at $location um" }
}

place_corners sg13g2_Corner
foreach row {IO_NORTH IO_SOUTH IO_EAST IO_WEST} {
    place_io_fill -row $row sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 \
        sg13g2_Filler400 sg13g2_Filler200
}
connect_by_abutment

set pads [lmap inst [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_IOPad* [[$inst getMaster] getName]]} continue
    $inst getName
}]
place_bondpad -bond bondpad_70x70 -offset [list 5.0 [expr {-$bond_pad}]] $pads
place_io_terminals */pad
remove_io_rows

# macros
# every SRAM has its pins on its lower edge in R0. Lane tiles stack in a west and an east column, each SRAM over the
# band of its logic, and the list SRAM closes the east column at its south end. The spy SRAMs sit in a north strip
# (pins down) and a south strip (pins up) with a gap on the centre line for the spine's north-south traffic
set core [ord::get_db_core]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
set edge 10.0
set strip_band 80.0

# the pads' wires turn north or south round the ends of the SRAMs that face them, so those ends keep a routing
# channel to the core edge (10 um overflowed by the east pads in the first layouts)
set side 40.0

set lane_rams {}
set wide_rams {}
foreach inst [[ord::get_db_block] getInsts] {
    switch [[$inst getMaster] getName] {
        RM_IHPSG13_1P_256x48_c2_bm_bist { lappend lane_rams [$inst getName] }
        RM_IHPSG13_1P_256x64_c2_bm_bist { lappend wide_rams [$inst getName] }
    }
}
set lane_rams [lsort -dictionary $lane_rams]
set list_rams [lsearch -all -inline $wide_rams *list*]
set spy_rams [lsort -dictionary [lsearch -all -inline -not $wide_rams *list*]]
if {[llength $list_rams] != 1 || [llength $spy_rams] != 4} {
    error "expected one list SRAM and four spy SRAMs, found $list_rams and $spy_rams"
}

# on the row grid, so that macros stay on the manufacturing grid and rails line up
proc place_ram {name x y orient} {
    global core_left core_bottom
    set x [expr {$core_left + round(($x - $core_left) / 0.48) * 0.48}]
    set y [expr {$core_bottom + round(($y - $core_bottom) / 3.78) * 3.78}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

proc master_size {name} {
    set master [[[ord::get_db_block] findInst $name] getMaster]
    list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}
lassign [master_size [lindex $lane_rams 0]] lane_width ram_height
lassign [master_size [lindex $spy_rams 0]] wide_width

set north_y [expr {$core_top - $edge - $ram_height}]
set south_y [expr {$core_bottom + $edge}]
place_ram [lindex $spy_rams 0] [expr {$core_left + $side}] $north_y R0
place_ram [lindex $spy_rams 1] [expr {$core_right - $side - $wide_width}] $north_y R0
place_ram [lindex $spy_rams 2] [expr {$core_left + $side}] $south_y MX
place_ram [lindex $spy_rams 3] [expr {$core_right - $side - $wide_width}] $south_y MX

set column_bottom [expr {$south_y + $ram_height + $strip_band}]
set column_top [expr {$north_y - $strip_band}]
set lane_count [llength $lane_rams]
set west_count [expr {($lane_count + 1) / 2}]
set west_lanes [lrange $lane_rams 0 [expr {$west_count - 1}]]
set east_lanes [lrange $lane_rams $west_count end]

set pitch [expr {($column_top - $column_bottom) / $west_count}]
set slot 0
foreach name $west_lanes {
    set top [expr {$column_top - $slot * $pitch}]
    place_ram $name [expr {$core_left + $side}] [expr {$top - $ram_height}] R0
    incr slot
}

set pitch [expr {($column_top - $column_bottom) / ([llength $east_lanes] + 1)}]
set slot 0
foreach name $east_lanes {
    set top [expr {$column_top - $slot * $pitch}]
    place_ram $name [expr {$core_right - $side - $lane_width}] [expr {$top - $ram_height}] R0
    incr slot
}
set top [expr {$column_top - $slot * $pitch}]
place_ram [lindex $list_rams 0] [expr {$core_right - $side - $wide_width}] [expr {$top - $ram_height}] R0

# halos
# rows are cut 6 um round each SRAM and 12 um along its pin edge, so that the pins keep a clear channel
cut_rows -halo_width_x 6 -halo_width_y 6 -row_min_width 20
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0 [ord::dbu_to_microns [$box xMin]]
    set y0 [ord::dbu_to_microns [$box yMin]]
    set x1 [ord::dbu_to_microns [$box xMax]]
    set y1 [ord::dbu_to_microns [$box yMax]]
    if {[$inst getOrient] eq "R0"} {
        create_blockage -region [list $x0 [expr {$y0 - 12}] $x1 $y0]
    } else {
        create_blockage -region [list $x0 $y1 $x1 [expr {$y1 + 12}]]
    }
    # slivers and channels between an SRAM and the core edge
    if {$x0 - $core_left <= $side} { create_blockage -region [list $core_left $y0 $x0 $y1] }
    if {$core_right - $x1 <= $side} { create_blockage -region [list $x1 $y0 $core_right $y1] }
    if {$y0 - $core_bottom < 20} { create_blockage -region [list $x0 $core_bottom $x1 $y0] }
    if {$core_top - $y1 < 20} { create_blockage -region [list $x0 $y1 $x1 $core_top] }
}

write_db $::env(FLOW_DIR)/2_1_floorplan.odb
write_def $::env(FLOW_DIR)/2_1_floorplan.def
