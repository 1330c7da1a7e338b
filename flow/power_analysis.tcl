set window $::env(WINDOW)
set scale $::env(SCALE)
set work $::env(POWER_WORK)
file mkdir $work

# typical corner
source $::env(ROOT)/flow/views.tcl
set libraries [corner_views typical]
foreach library $libraries {
    read_liberty $library
}

# the layout as DEF, which this session reads like sign-off's power and drop analyses
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
foreach lef {sg13g2_tech sg13g2_stdcell sg13g2_io bondpad_70x70 RM_IHPSG13_1P_256x48_c2_bm_bist
    RM_IHPSG13_1P_256x64_c2_bm_bist} {
    read_lef $platform/lef/$lef.lef
}
read_def $::env(POWER_DEF)
read_sdc $::env(ROOT)/constraints/func.sdc
set block [ord::get_db_block]

# clocks from the pad outputs
# A clock network pin takes the activity of its clock definition unless the propagation of activity from an
# annotated input reaches it, and a clock's own port never starts one. Each clock is therefore defined again on the
# output of its pad, which takes the simulated activity of the port. The generated clock loses its master by this
# and is dropped, so that its pins take the simulated activity too.
foreach clock [all_clocks] {
    if {[get_property $clock is_generated]} {
        delete_generated_clock $clock
    }
}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set period [get_property $clock period]
    set entry ""
    foreach port [get_property $clock sources] {
        foreach iterm [[[$block findBTerm [get_full_name $port]] getNet] getITerms] {
            if {[[[$iterm getInst] getMaster] findMTerm p2c] ne "NULL"} {
                set entry [[$iterm getInst] getName]/p2c
            }
        }
    }
    if {$entry eq ""} {
        error "clock $name enters the core through no input pad"
    }
    create_clock -name $name -period $period [get_pins $entry]
    puts "clock $name from $entry"
}
set_propagated_clock [all_clocks]

read_spef $::env(POWER_SPEF)
read_saif -scope activity $::env(ACTIVITY)

# where each pin's activity came from
set origins [dict create]
foreach pin [concat [get_ports *] [get_pins -hierarchical *]] {
    dict incr origins [lindex [get_property $pin activity] 2]
}
set total [tcl::mathop::+ {*}[dict values $origins]]
set simulated 0
foreach origin {saif constant} {
    if {[dict exists $origins $origin]} {
        incr simulated [dict get $origins $origin]
    }
}

report_power -digits 6 > $work/power.rpt
report_power -format json -digits 6 > $work/power.json

# instance power
# Pads draw on their own supplies and are left out of the core grid, as sign-off does.
set scene [sta::cmd_scene]
set table [open $work/instances.tsv w]
puts $table "instance\tmaster\tkind\tx_um\ty_um\tpower_w"
set grid_power 0.0
set insts [dict create]
foreach inst [$block getInsts] {
    dict set insts [string map {\\ {}} [$inst getName]] $inst
}
foreach cell [get_cells *] {
    set inst [dict get $insts [get_full_name $cell]]
    set master [$inst getMaster]
    lassign [sta::instance_power $cell $scene] internal switching leakage
    set power [expr {$internal + $switching + $leakage}]
    set kind [expr {[$master isPad] ? "pad" : ([$master isBlock] ? "sram" : "cell")}]
    set box [$inst getBBox]
    puts $table [format "%s\t%s\t%s\t%.3f\t%.3f\t%.6e" [get_full_name $cell] [$master getName] $kind \
        [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]] $power]
    if {$kind eq "pad"} {
        set power 0.0
    }
    set grid_power [expr {$grid_power + $power * $scale}]
}
close $table

# SRAM enables, for an estimate by enabled cycles
set table [open $work/srams.tsv w]
puts $table "instance\tmaster\tmen_duty\twen_duty\tclk_density"
foreach cell [get_cells -filter "ref_name =~ RM_IHPSG13_1P_*"] {
    set duty [dict create]
    foreach pin [get_pins -of_objects $cell] {
        set port [get_property $pin lib_pin_name]
        if {$port in {A_MEN A_WEN A_CLK}} {
            lassign [get_property $pin activity] density fraction
            dict set duty $port [expr {$port eq "A_CLK" ? $density : $fraction}]
        }
    }
    puts $table [format "%s\t%s\t%.6f\t%.6f\t%.6e" [get_full_name $cell] [get_property $cell ref_name] \
        [dict get $duty A_MEN] [dict get $duty A_WEN] [dict get $duty A_CLK]]
}
close $table

set summary [open $work/summary.txt w]
puts $summary "window $window scale $scale"
puts $summary "layout $::env(POWER_DEF)"
puts $summary "parasitics $::env(POWER_SPEF)"
puts $summary "activity $::env(ACTIVITY)"
foreach library $libraries {
    puts $summary "liberty $library"
}
puts $summary "period_ns [get_property [get_clocks core_clk] period]"
puts $summary [format "activity pins %d simulated_pct %.2f" $total [expr {100.0 * $simulated / $total}]]
puts $summary [format "grid_power_w %.6e" $grid_power]
close $summary
