set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner $::env(CORNER)
set mode $::env(MODE)
set view $::env(VIEW)
set handoff $::env(HANDOFF_DIR)

# one corner and one mode a session, as for the views themselves
source $::env(ROOT)/flow/views.tcl

set constraints [read [set file [open $handoff/view_$mode.sdc]]]
close $file

if {$view eq "flat"} {
    foreach lef {sg13g2_tech sg13g2_stdcell sg13g2_io bondpad_70x70 RM_IHPSG13_1P_256x48_c2_bm_bist
        RM_IHPSG13_1P_256x64_c2_bm_bist} {
        read_lef $platform/lef/$lef.lef
    }
    read_corner_views $corner
    read_db $::env(FLOW_DIR)/6_eco.odb
    read_sdc $handoff/view_$mode.sdc
    set_propagated_clock [all_clocks]
    read_spef $handoff/rosetown_$corner.spef
} else {
    set library rosetown_${corner}_$::env(MODEL_MODE)
    read_liberty $handoff/$library.lib

    # a top with the ports of the netlist and the model as its one cell
    set netlist [open $handoff/rosetown.v]
    set ports {}
    set declarations {}
    while {[gets $netlist line] >= 0} {
        if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range name]} {
            lappend ports $name
            lappend declarations "    $direction $range$name;"
        } elseif {[regexp {^\s*wire\s} $line]} {
            break
        }
    }
    close $netlist
    set connections {}
    foreach port $ports {
        lappend connections "        .$port\($port\)"
    }
    set top [open $handoff/model_top_${corner}_$mode.v w]
    puts $top "module model_top ([join $ports {, }]);"
    puts $top [join $declarations \n]
    puts $top "    rosetown u_model (\n[join $connections ,\n]\n    );\nendmodule"
    close $top
    read_verilog $handoff/model_top_${corner}_$mode.v
    link_design model_top

    # the forwarded clock is generated at the model's pin, and the SRAM pins are inside it
    set forwarded {\[get_pins u_core\.u_tx\.u_tx_clock_buffer\.u_cell/X\]}
    set count [regsub $forwarded $constraints {[get_pins u_model/tx_clk]} constraints]
    if {$count != 1} {
        error "view_$mode.sdc: the forwarded clock is not generated on the pin that this check maps to the model"
    }
    regsub -line {^set_case_analysis 0 \[get_pins -of_objects.*$} $constraints {} constraints
    set model_sdc [open $handoff/model_${corner}_$mode.sdc w]
    puts $model_sdc $constraints
    close $model_sdc
    read_sdc $handoff/model_${corner}_$mode.sdc
    set_propagated_clock [all_clocks]

    # the model carries its own derates, so the top's derates stop at its cell
    foreach side {-early -late} {
        set_timing_derate $side 1.0 -cell_delay [get_lib_cells $library/rosetown]
    }
}

# worst setup and hold slack at each constrained port, with the clock reconvergence credit of that path
# A bound from a reset pin also ends on pins with no check and no clock (a mux input that case analysis cuts off, a
# bond pad), which the model has not, so those ends are left out.
proc worst_path {direction port delay} {
    if {$direction eq "input"} {
        set paths [find_timing_paths -from $port -path_delay $delay -group_path_count 1000 -endpoint_path_count 1]
    } else {
        set paths [find_timing_paths -to $port -path_delay $delay -group_path_count 1000 -endpoint_path_count 1]
    }
    set worst none
    foreach path $paths {
        if {[get_property $path endpoint_clock] eq ""} continue
        set slack [get_property $path slack]
        if {$worst eq "none" || $slack < [lindex $worst 0]} {
            set worst [list $slack [expr {[$path crpr] * 1e9}]]
        }
    }
    if {$worst eq "none"} {
        return "none 0.000"
    }
    return [format "%.3f %.3f" {*}$worst]
}

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set results [open $handoff/model_check_${view}_${corner}_$mode.txt w]
set names {}
foreach object [get_ports *] {
    lappend names [get_full_name $object]
}
foreach port [lsort -dictionary $names] {
    if {$port in $clock_ports || $port in {VDD VSS IOVDD IOVSS}} continue
    set object [get_ports $port]
    set direction [get_property $object direction]
    puts $results [format "%s %s setup %s hold %s" $port $direction [worst_path $direction $object max] \
        [worst_path $direction $object min]]
}

# latency of the forwarded clock at its pin, with the pin taken as a data end, where the mode does not time the pin
if {[llength [find_timing_paths -to [get_ports tx_clk]]] == 0} {
    set_output_delay 0 -clock core_clk [get_ports tx_clk]
    set period [get_property [get_clocks tx_clk] period]
    foreach delay {max min} {
        set latency {}
        foreach edge {rise fall} offset [list 0.0 [expr {$period / 2}]] {
            set path [lindex [find_timing_paths -${edge}_to [get_ports tx_clk] -path_delay $delay] 0]
            if {$path eq ""} {
                error "no $delay $edge path to tx_clk"
            }
            set arrival [get_property [lindex [get_property $path points] end] arrival]
            set latency_ns [expr {fmod($arrival - $offset, $period)}]
            if {$latency_ns < 0.0} {
                set latency_ns [expr {$latency_ns + $period}]
            }
            lappend latency $edge [format %.3f $latency_ns]
        }
        puts $results "tx_clk latency $delay $latency"
    }
}

# the resets once more, as a recovery check against the clock at its pin
# The constraints bound each reset from its pin with the clock latency ignored, which no arc of a model can hold, so
# the reset arcs are compared in this form.
foreach {port clock} {rst_n core_clk tap_trst_n tap_tck} {
    set object [get_ports $port]
    if {[llength [find_timing_paths -from $object -path_delay max]] == 0} continue
    set_multicycle_path -setup 1 -reset_path -from $object
    set_input_delay 0.0 -clock $clock $object
    puts $results [format "%s synchronous setup %s" $port [lindex [worst_path input $object max] 0]]
}
close $results
puts "wrote $handoff/model_check_${view}_${corner}_$mode.txt"
