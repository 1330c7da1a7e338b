set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner $::env(CORNER)
set figures $::env(FIGURES)
set modes {func shift bist}

# one corner a session, in the one set of views that sign-off reads (flow/views.mk)
source $::env(ROOT)/flow/views.tcl
set libraries [corner_views $corner]
foreach library $libraries {
    read_liberty $library
}

foreach lef {sg13g2_tech sg13g2_stdcell sg13g2_io bondpad_70x70 RM_IHPSG13_1P_256x48_c2_bm_bist
    RM_IHPSG13_1P_256x64_c2_bm_bist} {
    read_lef $platform/lef/$lef.lef
}
read_def $::env(DEF)

# constraints ahead of the parasitics, since a load set after a SPEF is timed wrongly until it is read again
foreach mode $modes {
    read_sdc -mode $mode $::env(ROOT)/constraints/$mode.sdc
}

# the nominal extraction at this corner's capacitance
source $::env(ROOT)/flow/parasitics.tcl
set copy [file rootname $figures].spef
scaled_spef $::env(SPEF) $copy [dict get {slow 1.12 typical 1.0 fast 0.88} $corner]
read_spef -name $corner $copy
foreach mode $modes {
    define_scene $mode -mode $mode -liberty $libraries -spef $corner
    set_mode $mode
    set_propagated_clock [all_clocks]
}

# the body of with_output_to_variable does not see the script's variables, so each command goes in as a list
set_cmd_units -capacitance fF -time ns
set output [open $figures w]
puts $output "corner $corner"
puts $output "spef $::env(SPEF)"

foreach mode $modes {
    set_mode $mode
    sta::with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    puts $output "section annotation $mode\n$text"

    # outputs on no net, such as the spare cells' open outputs, drive nothing to annotate
    set open {}
    foreach line [split $text "\n"] {
        set name [string trim $line]
        if {![string match " *" $line] || [string first / $name] < 0} continue
        set iterm [[ord::get_db_block] findITerm $name]
        if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} { lappend open $name }
    }
    puts $output "section open $mode\n[join $open \n]"

    # worst setup and hold path, and their full paths in the log
    if {$corner ne "typical"} {
        foreach {check delay} {setup max hold min} {
            sta::with_output_to_variable text \
                [list report_checks -scenes $mode -path_delay $delay -group_path_count 1 -format end -digits 4]
            puts $output "section $check $mode\n$text"
            report_checks -scenes $mode -path_delay $delay -fields {slew capacitance fanout} -digits 3
        }
    }

    # slew and load against their limits, worst pins first
    sta::with_output_to_variable text \
        [list report_check_types -scenes $mode -max_slew -max_capacitance -max_count 60 -digits 4]
    puts $output "section electrical $mode\n$text"
}

# slew at the clock pins of the flip-flops, as sign-off counts them, and at every clock pin with the gates and SRAMs
# The slew is read once in the session of every mode, since the modes differ only at the test clock muxes
if {$corner eq "typical"} {
    set registers {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        if {![string match */A_CLK [get_full_name $pin]]} { lappend registers $pin }
    }
    set every [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */A_CLK]]
    foreach {group pins} [list registers $registers all $every] {
        set counted 0
        set worst 0.0
        set worst_pin none
        foreach pin $pins {
            set slew [get_property $pin slew_max]
            if {$slew eq "" || $slew eq "INF"} continue
            incr counted
            if {$slew > $worst} {
                set worst $slew
                set worst_pin [get_full_name $pin]
            }
        }
        puts $output "section clock_slew $group\nclock pins $counted worst $worst at $worst_pin\n"
    }
}
close $output
file delete $copy
