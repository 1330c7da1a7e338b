set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner $::env(CORNER)
set figures $::env(FIGURES)
set modes {func shift bist}

# one corner a session, in the one set of views (flow/views.mk); the pad library is the set's IO view
source $::env(ROOT)/flow/views.tcl
set libraries [corner_views $corner]
set pad_library [lindex [lsearch -all -inline -glob $libraries */sg13g2_io_*] 0]
if {$pad_library eq ""} { error "no IO view in the $corner set" }
foreach library $libraries {
    read_liberty $library
}
foreach lef {sg13g2_tech sg13g2_stdcell sg13g2_io bondpad_70x70 RM_IHPSG13_1P_256x48_c2_bm_bist
    RM_IHPSG13_1P_256x64_c2_bm_bist} {
    read_lef $platform/lef/$lef.lef
}
read_def $::env(DEF)

foreach mode $modes {
    read_sdc -mode $mode $::env(ROOT)/constraints/$mode.sdc
}
source $::env(ROOT)/flow/parasitics.tcl
set copy [file rootname $figures].spef
scaled_spef $::env(SPEF) $copy [dict get {slow 1.12 typical 1.0 fast 0.88} $corner]
read_spef -name $corner $copy
foreach mode $modes {
    define_scene $mode -mode $mode -liberty $libraries -spef $corner
    set_mode $mode
    set_propagated_clock [all_clocks]
}
file delete $copy

# the clock networks from their pads, gated branches and capture delays included
source $::env(ROOT)/flow/clock_trunks.tcl
lassign [clock_network] clock_nets clock_cells
set block [ord::get_db_block]

# the forwarded clock from its divider register through its buffers and repeaters to its pad
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        if {[get_property $source is_port]} continue
        set net [[[$block findInst [get_full_name [get_cells -of_objects $source]]] findITerm \
            [get_property $source lib_pin_name]] getNet]
        set queue [expr {$net eq "NULL" ? {} : [list $net]}]
        while {[llength $queue]} {
            set queue [lassign $queue net]
            if {[lsearch -exact $clock_nets $net] >= 0} continue
            lappend clock_nets $net
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} continue
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
                }
            }
        }
    }
}

# the input pad of each clock port and the net from its output to the feed buffer
set clock_pads {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        if {![get_property $source is_port]} continue
        set port [get_full_name $source]
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} continue
        foreach iterm [[$bterm getNet] getITerms] {
            set output [[$iterm getInst] findITerm p2c]
            if {[[$iterm getMTerm] getName] ne "pad" || $output eq "NULL" || [$output getNet] eq "NULL"} continue
            dict set clock_pads $port [list [$iterm getInst] [$output getNet]]
        }
    }
}

# every pin on the clock nets, with the net's driver, fanout, span and load
set_cmd_units -capacitance fF -time ns
set output [open $figures.new w]
puts $output "corner $corner"
puts $output "def $::env(DEF)"
puts $output "spef $::env(SPEF)"
puts $output "nets [llength $clock_nets] cells [llength $clock_cells]"
dict for {port pad} $clock_pads {
    lassign $pad inst net
    puts $output "pad $port [$inst getName] [[$inst getMaster] getName] [string map {\\ {}} [$net getName]] $pad_library"
}
set pins {}
foreach net $clock_nets {
    set box [$net getTermBBox]
    set span [expr {([$box dx] + [$box dy]) / double([$block getDbUnitsPerMicron])}]
    set name [string map {\\ {}} [$net getName]]
    set loads 0
    set driver -
    foreach iterm [$net getITerms] {
        set pin [get_pins -quiet [string map {\\ {}} [$iterm getName]]]
        if {$pin eq ""} {
            puts $output "unread [$iterm getName]"
            continue
        }
        if {[$iterm isOutputSignal]} {
            set driver [get_full_name $pin]
        } elseif {[$iterm isInputSignal]} {
            incr loads
        }
        lappend pins $pin [[[$iterm getInst] getMaster] getName] $name
    }
    sta::with_output_to_variable text [list report_net -digits 2 $name]
    if {![regexp {Total capacitance: \S*?([0-9.]+)\s*$} [lindex [regexp -inline -line {Total capacitance:.*$} $text] 0] \
        -> load]} {
        set load none
    }
    puts $output "net $name $driver $loads [format %.1f $span] $load"
}
puts $output "pins [expr {[llength $pins] / 3}]"

# slew at each pin in each mode, the worse of rise and fall
foreach mode $modes {
    set keys(-scenes) $mode
    set scenes [sta::parse_scenes_or_all keys]
    foreach {pin master net} $pins {
        set slew none
        foreach vertex [$pin vertices] {
            foreach edge {rise fall} {
                set value [$vertex slew_scenes_string $edge $scenes max 0 4]
                if {[string is double -strict $value] && ($slew eq "none" || $value > $slew)} { set slew $value }
            }
        }
        puts $output "slew $mode [get_full_name $pin] $master $net $slew"
    }

    # rise and fall at each clock pad's input
    dict for {port pad} $clock_pads {
        set pin [get_pins -quiet [[lindex $pad 0] getName]/pad]
        set slews {}
        foreach edge {rise fall} {
            set slew none
            foreach vertex [expr {$pin eq "" ? {} : [$pin vertices]}] {
                set value [$vertex slew_scenes_string $edge $scenes max 0 4]
                if {[string is double -strict $value] && ($slew eq "none" || $value > $slew)} { set slew $value }
            }
            lappend slews $slew
        }
        puts $output "input $mode $port [join $slews]"
    }
}
close $output
file rename -force $figures.new $figures
