source $::env(ROOT)/flow/libraries.tcl

read_db $::env(FLOW_DIR)/3_1_global_place.odb

set block [ord::get_db_block]
set chains 8

proc pad_net {port pin} {
    set block [ord::get_db_block]
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        set pad [$iterm getInst]
        if {[string match sg13g2_IOPad* [[$pad getMaster] getName]]} {
            return [[$pad findITerm $pin] getNet]
        }
    }
    error "port $port reaches no pad"
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# scan flops
# spare flops stay off the chains, with their clock, reset and scan pins tied, until a change in the metal layers
# takes one into the logic
set flops {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} continue
    if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} { lappend flops $inst }
}
set flop_count [llength $flops]
if {$flop_count < $chains} { error "only $flop_count scan flops" }

# chain heads
# chain k starts at the capture register of rx_data[k], which is clocked by rx_clk as the scan input is, so that
# the scan input path meets the input bus budget in every mode
set heads {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set pattern "u_core.u_rx_capture.capture_data\\\[$chain\\\]*"
    set head [lsearch -all -inline -glob [lmap inst $flops { $inst getName }] $pattern]
    if {[llength $head] != 1} { error "no single capture register for rx_data\[$chain\]" }
    lappend heads [$block findInst [lindex $head 0]]
}
set flops [lmap inst $flops {
    if {$inst in $heads} continue
    set inst
}]

# receive domain
# the registers that rx_clk reaches through buffers, inverters, clock gates and the test clock mux. In mode shift
# they take core_clk through the mux, and a chain link between the two trees needed hold cells for their local skew
# at 46 of 267 such links, so the receive registers come first in the order and a chain crosses at most once more
set receive {}
set queue [list [pad_net rx_clk p2c]]
set seen {}
while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match sg13g2_*dfrbp* $master] && $pin eq "CLK"} { dict set receive [$inst getName] 1 }
        if {[regexp {^sg13g2_(buf|inv)_} $master] || ([regexp {^sg13g2_s?lgcp_} $master] && $pin eq "CLK")
            || ([regexp {^sg13g2_mux2_} $master] && $pin in {A0 A1})} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} { lappend queue [$output getNet] }
            }
        }
    }
}
if {![dict size $receive]} { error "rx_clk reaches no register" }

# gated branch of each register
# the cell that drives its clock net through buffers and inverters: a clock gate, the test clock mux or a clock pad.
# Each gate's registers get a clock tree of their own, and a chain link between two trees needs hold cells for the
# skew between them in mode shift, so the order keeps each branch's registers together
proc clock_branch {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return net:[$net getName] }
        set cell [$driver getInst]
        if {![regexp {^sg13g2_(buf|inv)_} [[$cell getMaster] getName]]} { return [$cell getName] }
        set net [[$cell findITerm A] getNet]
    }
    error "clock of [$inst getName] reaches no gate, mux or pad"
}

# rows are taken in bands 40 um high, south to north, and each band alternates its direction, so that a chain
# links neighbours
set band_height [ord::microns_to_dbu 40.0]
set core_bottom [[ord::get_db_core] yMin]
proc serpentine {insts} {
    set keyed {}
    foreach inst $insts {
        lassign [center $inst] x y
        set band [expr {($y - $::core_bottom) / $::band_height}]
        lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] [$inst getName] $inst]
    }
    lmap item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] { lindex $item 3 }
}

# order by domain, then by branch, then by location
# branches follow one another from the receive corner by the nearest centroid, and each branch's registers run in
# bands inside it, so that a chain crosses between branches as few times as the eight chain cuts allow
set branches [dict create]
set branch_of [dict create]
foreach inst $flops {
    set domain [expr {[dict exists $receive [$inst getName]] ? 0 : 1}]
    set branch [clock_branch $inst]
    dict lappend branches [list $domain $branch] $inst
    dict set branch_of [$inst getName] $branch
}
foreach inst $heads { dict set branch_of [$inst getName] [clock_branch $inst] }
set ordered {}
set here [center [lindex $heads 0]]
foreach domain {0 1} {
    set open {}
    dict for {key insts} $branches {
        if {[lindex $key 0] != $domain} continue
        set sx 0.0
        set sy 0.0
        foreach inst $insts {
            lassign [center $inst] x y
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
        }
        lappend open [list [lindex $key 1] [expr {$sx / [llength $insts]}] [expr {$sy / [llength $insts]}] $insts]
    }
    while {[llength $open]} {
        set best 0
        set best_distance ""
        set index 0
        foreach entry $open {
            lassign $entry name x y
            set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
            if {$best_distance eq "" || $distance < $best_distance ||
                ($distance == $best_distance && $name < [lindex $open $best 0])} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        lassign [lindex $open $best] name x y insts
        set open [lreplace $open $best $best]
        lappend ordered {*}[serpentine $insts]
        set here [center [lindex $ordered end]]
    }
}
puts "scan order: [llength [lsearch -all -index 0 [dict keys $branches] 0]] receive branches and\
    [llength [lsearch -all -index 0 [dict keys $branches] 1]] core branches, receive registers first"

# links between branches, of this order and of the order by domain and location alone that it replaces
proc branch_links {order} {
    set links 0
    foreach a [lrange $order 0 end-1] b [lrange $order 1 end] {
        if {[dict get $::branch_of [$a getName]] ne [dict get $::branch_of [$b getName]]} { incr links }
    }
    return $links
}
set by_location [concat [serpentine [lmap inst $flops { expr {[dict exists $receive [$inst getName]] ? $inst : [continue]} }]] \
    [serpentine [lmap inst $flops { expr {[dict exists $receive [$inst getName]] ? [continue] : $inst} }]]]
set location_links [branch_links $by_location]

# eight chains balanced within one flop
set base [expr {$flop_count / $chains}]
set longer [expr {$flop_count % $chains}]
set start 0
set chain_flops {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set length [expr {$base + ($chain < $longer ? 1 : 0) - 1}]
    lappend chain_flops [concat [list [lindex $heads $chain]] [lrange $ordered $start [expr {$start + $length - 1}]]]
    incr start $length
}

# no chain ends on the first stage of a synchronizer, whose output must feed its second stage alone
proc first_stage {inst} { string match *synchronizer.stage_1* [$inst getName] }
set chain_flops [lmap flops $chain_flops {
    set last [expr {[llength $flops] - 1}]
    set tail $last
    while {[first_stage [lindex $flops $tail]]} { incr tail -1 }
    if {$tail != $last} {
        set flops [linsert [lreplace $flops $tail $tail] end [lindex $flops $tail]]
    }
    set flops
}]

# stitch
# chain k shifts in from the rx_data[k] pad and out through the scan output mux of the tx_data[k] pad, in place of
# the low level that the RTL gives it
set chain_file [open $::env(FLOW_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
    set flops [lindex $chain_flops $chain]
    puts $chain_file "chain $chain rx_data\[$chain\] tx_data\[$chain\] [llength $flops]"
    set previous [pad_net rx_data\[$chain\] p2c]
    set position 0
    foreach inst $flops {
        set scan_in [$inst findITerm SCD]
        $scan_in disconnect
        $scan_in connect $previous
        set previous [[$inst findITerm Q] getNet]
        puts $chain_file "$chain $position [$inst getName]"
        incr position
    }

    set mux [$block findInst "u_core.g_scan_output\[$chain\].u_scan_output_mux.u_cell"]
    $mux setDoNotTouch 0
    set scan_out [$mux findITerm A1]
    set tie [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous

    # the tie cell that held the scan output low goes once nothing reads it
    if {$tie ne "NULL" && [llength [$tie getITerms]] == 1} {
        set driver [[lindex [$tie getITerms] 0] getInst]
        if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $tie
        }
    }
}
close $chain_file
puts "scan chains: $chains over $flop_count flops, [llength [lindex $chain_flops 0]] to\
    [llength [lindex $chain_flops end]] long"
set chain_links 0
foreach flops $chain_flops { incr chain_links [branch_links $flops] }
puts "scan links between gated branches: $chain_links in the chains, against $location_links in the order by domain\
    and location alone"

# scan enable tree
# every scan flop and clock gate takes its test enable from a tree of clusters of eight at most, built by location
# from the leaves up. Placement repair would otherwise buffer the 14,000 loads as a chain of some 35 levels
set scan_enable [pad_net scan_en p2c]
set sinks {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdfrbp* $master] || $master eq "sg13g2_slgcp_1"} {
        lappend sinks [$inst findITerm SCE]
    }
}
foreach pin $sinks { $pin disconnect }

# buffers that served the enable and now drive nothing, the spares' open outputs aside
set removed 1
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]]} continue
        set master [[$inst getMaster] getName]
        if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} continue
        set output [[$inst findITerm [expr {[string match sg13g2_inv_* $master] ? "Y" : "X"}]] getNet]
        if {$output eq "NULL" || [llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
            odb::dbInst_destroy $inst
            if {$output ne "NULL"} { odb::dbNet_destroy $output }
            incr removed
        }
    }
}

proc pin_place {pin} {
    center [$pin getInst]
}

# split loads into groups of eight at most, halving along the longer side
proc groups {loads} {
    if {[llength $loads] <= 8} { return [list $loads] }
    set xs [lmap load $loads { lindex $load 1 }]
    set ys [lmap load $loads { lindex $load 2 }]
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$span_x >= $span_y ? 1 : 2}] $loads]
    set count [expr {([llength $loads] + 7) / 8}]
    set cut [expr {(($count + 1) / 2) * 8}]
    concat [groups [lrange $sorted 0 [expr {$cut - 1}]]] [groups [lrange $sorted $cut end]]
}

set loads [lmap pin $sinks { concat [list $pin] [pin_place $pin] }]
set level 0
set buffers 0
while {[llength $loads] > 8} {
    set master [[ord::get_db] findMaster [expr {$level == 0 ? "sg13g2_buf_2" : "sg13g2_buf_4"}]]
    set next {}
    foreach group [groups $loads] {
        set net [odb::dbNet_create $block scan_enable_${level}_$buffers]
        set buffer [odb::dbInst_create $block $master scan_enable_buffer_${level}_$buffers]
        set sum_x 0
        set sum_y 0
        foreach load $group {
            lassign $load pin x y
            $pin connect $net
            incr sum_x $x
            incr sum_y $y
        }
        set x [expr {$sum_x / [llength $group]}]
        set y [expr {$sum_y / [llength $group]}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm X] connect $net
        lappend next [list [$buffer findITerm A] $x $y]
        incr buffers
    }
    set loads $next
    incr level
}
foreach load $loads { [lindex $load 0] connect $scan_enable }
puts "scan enable: [llength $sinks] loads, $buffers buffers in $level levels"

global_connect

write_db $::env(FLOW_DIR)/3_2_scan_stitch.odb
