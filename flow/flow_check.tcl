# sign-off's cell views, the one set that the flow repairs with too (flow/views.mk)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
foreach lef {sg13g2_tech sg13g2_stdcell sg13g2_io bondpad_70x70 RM_IHPSG13_1P_256x48_c2_bm_bist
    RM_IHPSG13_1P_256x64_c2_bm_bist} {
    read_lef $platform/lef/$lef.lef
}
source $::env(ROOT)/flow/views.tcl
foreach corner {fast slow typical} {
    set ${corner}_libraries [corner_views $corner]
}
foreach library [concat $typical_libraries $fast_libraries $slow_libraries] {
    read_liberty $library
}

read_db $::env(FLOW_DIR)/6_eco.odb
set clock_tree_built 1

# sign-off's extraction at its corners
source $::env(ROOT)/flow/parasitics.tcl
read_corner_parasitics $::env(FLOW_DIR)/6_eco.spef
source $::env(ROOT)/flow/modes.tcl

set block [ord::get_db_block]
set failures {}

# misses that may stand while they are listed
# rows use sign-off's keys (rosetown:slack:setup/func/slow_1p08V_125C), with * allowed in the name and the item
set pending {}
set pending_file $::env(ROOT)/signoff/pending
if {[file exists $pending_file]} {
    set file [open $pending_file]
    foreach line [split [read $file] \n] {
        if {[regexp {^\s*([^#\s]\S*)\s+\S} $line -> key]} { lappend pending $key }
    }
    close $file
}
proc is_pending {item} {
    foreach key $::pending {
        set parts [split $key :]
        if {[llength $parts] < 2 || ![string match [lindex $parts 0] rosetown] || [lindex $parts 1] ne "slack"} continue
        if {[llength $parts] == 2 || [string match [join [lrange $parts 2 end] :] $item]} { return 1 }
    }
    return 0
}
set corner_names {slow slow_1p08V_125C fast fast_1p32V_m40C}

# constraints in every mode
foreach mode {func shift bist} {
    set_mode $mode
    sta::with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
    # the forwarded clock's own port carries the reference of the output bus, not data
    set endpoints {}
    set listing 0
    foreach line [split $text \n] {
        if {[regexp {unconstrained endpoint} $line]} { set listing 1; continue }
        if {$listing && [regexp {^\s+(\S+)\s*$} $line -> endpoint]} {
            if {$endpoint ni {tx_clk}} { lappend endpoints $endpoint }
        } else {
            set listing 0
        }
    }
    if {[llength $endpoints]} {
        lappend failures "$mode: [llength $endpoints] unconstrained endpoints, [lrange $endpoints 0 4]"
    }
}
set_mode func

# macros: inside the core, on the manufacturing grid, never rotated, and apart
set core [ord::get_db_core]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || \
        [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend failures "macro $name is off the manufacturing grid" }
    if {[$inst getOrient] ni {R0 MX}} { lappend failures "macro $name is placed [$inst getOrient]" }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && \
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macros $name and [$other getName] overlap"
        }
    }
    lappend macros $inst
}

# supplies and routes
set unconnected 0
set unrouted 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr unconnected }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { incr unrouted }
}
if {$unconnected} { lappend failures "$unconnected supply pins unconnected" }
if {$unrouted} { lappend failures "$unrouted signal nets unrouted" }

# clock trunks at double width and spacing
source $::env(ROOT)/flow/clock_trunks.tcl
if {[catch check_clock_trunks message]} { lappend failures $message }

# router rules
set drc_file $::env(FLOW_DIR)/ci_flow_drc.rpt
drt::check_drc -output_file $drc_file
set file [open $drc_file]
set violations [regexp -all -line {^\s*violation type} [read $file]]
close $file
if {$violations} { lappend failures "$violations router DRC violations" }

# slack in every mode at both corners
foreach mode {func shift bist} {
    foreach corner {slow fast} {
        foreach {check delay} {setup max hold min} {
            sta::with_output_to_variable text {
                report_checks -scenes ${mode}_$corner -path_delay $delay -group_path_count 1 -format end
            }
            set worst {}
            foreach {line slack} [regexp -all -inline -line {(-?[0-9.]+) \((?:MET|VIOLATED)\)$} $text] {
                if {$worst eq "" || $slack < $worst} { set worst $slack }
            }
            if {$worst eq ""} { lappend failures "$check/$mode/$corner: no paths reported" ; continue }
            set item $check/$mode/[dict get $corner_names $corner]
            puts "$item $worst"
            if {$worst < 0 && ![is_pending $item]} {
                lappend failures "$item: slack $worst ns, not listed in signoff/pending as rosetown:slack:$item"
            }
        }
    }
}

puts "router DRC violations $violations, unrouted nets $unrouted, unconnected supply pins $unconnected"
if {[llength $failures]} {
    foreach failure $failures { puts "FAIL $failure" }
    error "[llength $failures] flow checks failed"
}
puts "flow checks passed"
