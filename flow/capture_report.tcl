set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner $::env(CORNER)

# one corner a session
foreach lef {sg13g2_tech sg13g2_stdcell sg13g2_io bondpad_70x70 RM_IHPSG13_1P_256x48_c2_bm_bist
    RM_IHPSG13_1P_256x64_c2_bm_bist} {
    read_lef $platform/lef/$lef.lef
}
source $::env(ROOT)/flow/views.tcl
set libraries [corner_views $corner]
foreach library $libraries { read_liberty $library }
read_db $::env(FLOW_DIR)/$::env(STAGE).odb

# sign-off's extraction at this corner's capacitance
source $::env(ROOT)/flow/parasitics.tcl
set spef $::env(REPORT_DIR)/$::env(STAGE)_$corner.spef
scaled_spef $::env(FLOW_DIR)/$::env(STAGE).spef $spef [dict get {slow 1.12 fast 0.88} $corner]
read_spef -name extracted $spef

# func gives each register its functional clock, shift times the capture
foreach mode {func shift} {
    read_sdc -mode $mode $::env(ROOT)/constraints/$mode.sdc
    define_scene $mode -mode $mode -liberty $libraries -spef extracted
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_mode func
set domain [dict create]
foreach clock {core_clk rx_clk tap_tck} {
    foreach cell [all_registers -clock $clock -cells] { dict set domain [get_full_name $cell] $clock }
}
foreach cell [get_cells -filter "ref_name =~ RM_IHPSG13_1P_*"] { dict set domain [get_full_name $cell] sram }
set_mode shift

# path classes
# a path is classed by its start and by the pin it ends on: the scan enable tree, the shift between chain neighbours,
# SRAM reads, paths between registers that are on different clocks in func, and the rest of the capture
proc lookup {dictionary key fallback} {
    if {[dict exists $dictionary $key]} { return [dict get $dictionary $key] }
    return $fallback
}

proc path_class {path_end} {
    global domain
    set end [$path_end pin]
    set end_pin [get_property $end lib_pin_name]

    # the launch is the first register or data port along the path, which lists its clock network ahead of it
    set start ""
    foreach pin [lreverse [[$path_end path] pins]] {
        if {[$pin is_top_level_port]} {
            if {[get_full_name $pin] ni {core_clk rx_clk tap_tck}} { set start $pin; break }
        } elseif {[dict exists $domain [get_full_name [get_cells -of_objects $pin]]]} {
            set start $pin
            break
        }
    }
    if {$start eq ""} { return unclassed }
    if {[$start is_top_level_port]} {
        if {[get_full_name $start] eq "scan_en"} { return scan_enable }
        return input_ports
    }
    if {[$end is_top_level_port]} { return output_ports }
    if {$end_pin eq "SCD"} { return scan_shift }
    set from [lookup $domain [get_full_name [get_cells -of_objects $start]] other]
    set to [lookup $domain [get_full_name [get_cells -of_objects $end]] other]
    if {$from eq "sram"} { return sram_read }
    if {$from ne $to && $from ne "other" && $to ne "other"} { return crossing }
    return capture
}

set classes {scan_enable scan_shift sram_read crossing capture input_ports output_ports unclassed}
set report [open $::env(REPORT_DIR)/capture_$corner.rpt w]
puts $report [format "%-8s %-6s %-14s %9s %9s %s" corner check class endpoints worst violations]
foreach delay {min max} {
    set count [dict create]
    set worst [dict create]
    set violations [dict create]
    set paths [find_timing_paths -scenes shift -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
        -unique_paths_to_endpoint]
    foreach path_end $paths {
        set class [path_class $path_end]
        set slack [expr {[$path_end slack] * 1e9}]
        dict incr count $class
        if {![dict exists $worst $class] || $slack < [dict get $worst $class]} { dict set worst $class $slack }
        if {$slack < 0} { dict incr violations $class }
    }
    foreach class $classes {
        if {![dict exists $count $class]} {
            puts $report [format "%-8s %-6s %-14s %9d %9s %d" $corner [dict get {min hold max setup} $delay] $class 0 - 0]
            continue
        }
        puts $report [format "%-8s %-6s %-14s %9d %9.3f %d" $corner [dict get {min hold max setup} $delay] $class \
            [dict get $count $class] [dict get $worst $class] [lookup $violations $class 0]]
    }
}
close $report
file delete $spef
