source $::env(ROOT)/flow/libraries.tcl

# one round from a routed stage to the next
set from $::env(FLOW_DIR)/$::env(ECO_FROM)
set to $::env(FLOW_DIR)/$::env(ECO_TO)
read_db $from.odb
set clock_tree_built 1

# sign-off's extraction of the routed layout, at its corners
source $::env(ROOT)/flow/parasitics.tcl
read_corner_parasitics $from.spef
source $::env(ROOT)/flow/modes.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set hook $::env(ROOT)/tools/eco_hook.tcl
if {[file exists $hook]} { source $hook }

# the gates and the branches behind them may be repaired again
# only the tree ahead of the gates runs in idle, and a held gate kept the repair off its enable and scan enable nets
# (2.53 ns of slew at a gate's SCE pin at sign-off)
source $::env(ROOT)/flow/clock_trunks.tcl
lassign [clock_gate_branches] gated_nets gated_cells
foreach net $gated_nets { $net setDoNotTouch 0 }
foreach inst $gated_cells { $inst setDoNotTouch 0 }
puts "clock gate branches released: [llength $gated_nets] nets, [llength $gated_cells] cells"

# what is left to mend
proc worst {delay} {
    sta::with_output_to_variable text { report_worst_slack -$delay -digits 3 }
    if {![regexp {(-?[0-9.]+)\s*$} $text -> slack]} { error "no worst slack in: $text" }
    return $slack
}
set setup [worst max]
set hold [worst min]

# slew and load limits, the pads' board loads aside
proc electrical_violations {} {
    sta::with_output_to_variable text { report_check_types -max_slew -max_capacitance -max_fanout -violators }
    set count 0
    foreach line [split $text \n] {
        if {[string match *VIOLATED* $line] && ![string match */pad* $line]} { incr count }
    }
    return $count
}
set electrical [electrical_violations]

# scan enable drivers of long nets
# case analysis holds scan enable in every mode, so timing repair never sees the slew of its tree and had sized its
# buffers down until one drove 1.5 mm at 2.53 ns; these drivers are sized up and held
set long_scan_enable {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match scan_enable_buffer_* [$inst getName]]} continue
    set wire [[[$inst findITerm X] getNet] getWire]
    if {$wire eq "NULL" || [ord::dbu_to_microns [$wire getLength]] < 300} continue
    if {[[$inst getMaster] getName] ne "sg13g2_buf_8"} { lappend long_scan_enable $inst }
}
# clock nets over the routed aim
# the tree's cells are sized on placement estimates, and the routes with the fill took some of its nets 1.8 times
# higher. On extracted wires, a tree or balance cell whose net reads over 140 ps at the slow corner is sized up, one step
# at a time, and the nets it drives are routed again. Held to 120 ps, 50 nets were sized in the first round, and the
# clock latencies they moved took 4,980 setup repair buffers. A route of 400 um or more gets a repeater instead
# (flow/clock_repeaters.tcl), since its wire sets the slew
proc slow_clock_drivers {aim} {
    lassign [clock_network] clock_nets
    set drivers {}
    foreach net $clock_nets {
        set driver ""
        set worst 0
        foreach iterm [$net getITerms] {
            set pin [get_pins -quiet [string map {\\ {} [ \\[ ] \\]} [$iterm getName]]]
            if {$pin eq ""} continue
            if {[$iterm isOutputSignal]} { set driver $iterm }
            set slew [get_property $pin slew_max]
            if {[string is double -strict $slew] && $slew > $worst} { set worst $slew }
        }
        if {$driver eq "" || $worst <= $aim} continue
        set wire [$net getWire]
        if {$wire ne "NULL" && [ord::dbu_to_microns [$wire getLength]] >= 400} continue
        set inst [$driver getInst]
        if {![regexp {^(clkbuf_|clkload|clock_balance|clock_port_balance|clock_ungated_delay|clock_tree_|clock_gate_|clock_route_|core_clock|rx_clock|test_clock)} \
            [$inst getName]]} continue
        if {![regexp {^sg13g2_(buf|inv)_(\d+)$} [[$inst getMaster] getName] -> kind size] || $size >= 16} continue
        lappend drivers $inst
    }
    return $drivers
}
set clock_aim_routed 0.14
set slow_clock [slow_clock_drivers $clock_aim_routed]
source $::env(ROOT)/flow/clock_distribution.tcl
source $::env(ROOT)/flow/clock_repeaters.tcl
set slow_routes [slow_clock_nets $clock_aim_routed]
drt::check_drc -output_file ${to}_drc_before.rpt
set file [open ${to}_drc_before.rpt]
set markers [regexp -all -line {^\s*violation type} [read $file]]
close $file
puts "before the eco: setup $setup ns, hold $hold ns, $electrical slew, load or fanout violations,\
    $markers router DRC violations, [llength $slow_routes] clock nets over $clock_aim_routed ns,\
    [llength $slow_clock] of them with drivers to size"

# repair on extracted wires, then an incremental route of the nets it touched
# A round also ran wherever the layout held less than 250 ps of setup: in one build a second round's routes then took
# nets round a crowded place and left 0.26 pF behind an sg13g2_inv_1 (-3.35 ns), so a round runs for a miss alone
if {$setup < 0.05 || $hold < 0 || $electrical > 0 || $markers > 0 || [llength $long_scan_enable] ||
    [llength $slow_routes]} {
    remove_fillers
    global_route -start_incremental
    foreach inst $long_scan_enable {
        $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_8]
        $inst setDoNotTouch 1
    }
    puts "scan enable: [llength $long_scan_enable] drivers of nets over 300 um sized up"

    set sizes {1 2 4 8 16}
    set clock_sized 0
    for {set step 0} {$step < 3 && [llength $slow_clock]} {incr step} {
        foreach inst $slow_clock {
            regexp {^sg13g2_(buf|inv)_(\d+)$} [[$inst getMaster] getName] -> kind size
            set dont_touch [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            $inst swapMaster [[ord::get_db] findMaster sg13g2_${kind}_[lindex $sizes [expr {[lsearch $sizes $size] + 1}]]]
            $inst setDoNotTouch $dont_touch
            incr clock_sized
        }
        set slow_clock [slow_clock_drivers $clock_aim_routed]
    }
    set repeaters 0
    foreach item [slow_clock_nets $clock_aim_routed] {
        lassign $item net driver slowest slew
        if {[route_repeater $net $driver $slowest sg13g2_buf_16] ne ""} { incr repeaters }
    }
    puts "clock nets over $clock_aim_routed ns: $clock_sized steps of sizing, $repeaters route repeaters"

    # tdo clock branch
    # tap_tdo launches on the falling edge of tap_tck into a 40 ns budget, of which the slow pads take some 8 ns, so
    # its register takes the clock from the root of the tap_tck tree, behind the pad's feed cell, instead of a leaf
    # balanced with the other TAP registers. Its data comes from them half a period earlier
    proc pad_iterm {port pin} {
        foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
            if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
                return [[$iterm getInst] findITerm $pin]
            }
        }
        error "port $port reaches no pad"
    }
    set net [[pad_iterm tap_tdo c2p] getNet]
    set register ""
    while 1 {
        set driver [lindex [lmap iterm [$net getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }] 0]
        set master [[$driver getInst] getMaster]
        if {[$master isSequential]} { set register [$driver getInst]; break }
        if {![string match sg13g2_buf_* [$master getName]]} break
        set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$register eq ""} {
        puts "tdo clock branch: tap_tdo is driven through [$master getName], left as it is"
    } else {
        set clock_net [[$register findITerm CLK] getNet]
        set clock_driver [lindex [lmap iterm [$clock_net getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }] 0]
        set root [[pad_iterm tap_tck p2c] getNet]

        # the pad drives its feed cell alone, so the branch starts behind it
        foreach iterm [$root getITerms] {
            if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
                set root [[[$iterm getInst] findITerm X] getNet]
            }
        }
        if {[string match sg13g2_inv_* [[[$clock_driver getInst] getMaster] getName]]} {
            set input [[$clock_driver getInst] findITerm A]
            set leaf [$input getNet]
            if {$leaf ne $root} {
                # the tree is held as built, so the branch is released for this one edit
                [$clock_driver getInst] setDoNotTouch 0
                $leaf setDoNotTouch 0
                $root setDoNotTouch 0
                $input disconnect
                $input connect $root
                puts "tdo clock branch: [[$clock_driver getInst] getName] from [$root getName]"

                # the leaf buffers that fed it alone go
                while {[llength [$leaf getITerms]] == 1} {
                    set cell [[lindex [$leaf getITerms] 0] getInst]
                    if {![string match sg13g2_buf_* [[$cell getMaster] getName]]} break
                    set next [[$cell findITerm A] getNet]
                    $cell setDoNotTouch 0
                    $leaf setDoNotTouch 0
                    $next setDoNotTouch 0
                    odb::dbInst_destroy $cell
                    odb::dbNet_destroy $leaf
                    set leaf $next
                }
            }
        }
    }
    # sram read capture, where the routes took back the skew given at the tree
    source $::env(ROOT)/flow/useful_skew.tcl
    delay_routed_sram_captures 0.1 0.3

    # margins against sign-off's limits of 300 fF and the slew tables, and 150 ps of setup in hand: rerouting the
    # repaired nets took back up to 50 ps, and the metal fill takes about 45 ps more. The flow times with sign-off's
    # views, so the margin is sign-off's own. With 300 ps in hand the first round took 4,696 buffers (2.1% of the area)
    # and the layout read 63.0% utilization
    set extra [expr {[info exists ::repair_design_extra] ? $::repair_design_extra : {}}]
    repair_design -cap_margin 15 -slew_margin 10 {*}$extra
    repair_timing -setup -setup_margin 0.15
    source $::env(ROOT)/flow/hold_padding.tcl
    raise_sram_hold_margin
    repair_timing -hold -hold_margin 0.05 {*}$::hold_repair_options
    pad_hold_ends 0.05
    detailed_placement
    global_route -end_incremental
    source $::env(ROOT)/flow/clock_trunks.tcl
    check_clock_trunks
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    detailed_route -output_drc ${to}_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
        -verbose 1
    check_antennas
}

# clock trunk pin tapers
source $::env(ROOT)/flow/trunk_tapers.tcl
widen_trunk_tapers $::env(TAPER_LIMIT_UM)

write_db $to.odb
write_def $to.def
write_verilog $to.v
