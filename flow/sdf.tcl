set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner $::env(CORNER)
set mode $::env(MODE)
set sdf_dir $::env(SDF_DIR)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
read_lef $platform/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef
read_lef $platform/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef

# one corner a session
source $::env(ROOT)/flow/views.tcl
read_corner_views $corner

read_db $::env(FLOW_DIR)/6_eco.odb

# the mode's constraints without the board's driving cell, since the testbench drives the ports with sharp edges
read_sdc $sdf_dir/view_$mode.sdc
set_propagated_clock [all_clocks]

# sign-off's extraction of the final layout, at this corner's capacitance
source $::env(ROOT)/flow/parasitics.tcl
set spef $sdf_dir/rosetown_${corner}_$mode.spef
scaled_spef $::env(FLOW_DIR)/6_eco.spef $spef [dict get {slow 1.12 fast 0.88} $corner]
read_spef $spef
file delete $spef
report_parasitic_annotation

# reset arcs and arcs held by case analysis are written too, because the simulation drives them
set sdf $sdf_dir/rosetown_${corner}_$mode.sdf
write_sdf -compute_unused_arcs -digits 4 $sdf.timer

# simulation copy
# The simulation netlist has no bond pads, so their wires are left out, and so are the wires from the output pads to
# the ports, which end on the simulated block's own boundary and which the simulator does not apply (all of 0 ns).
# Each SRAM's A_BIST_CLK is on the net of its A_CLK, and the kit's Liberty times A_DOUT from A_CLK alone, so the BIST
# clock takes the same read delays where the simulation model would keep its own 1 ns.
set source [open $sdf.timer r]
set target [open $sdf w]
set bond_wires 0
set port_wires 0
set bist_paths 0
while {[gets $source line] >= 0} {
    if {[string first "INTERCONNECT" $line] >= 0} {
        if {[regexp {^\s*\(INTERCONNECT \S+ IO_BOND_} $line]} {
            incr bond_wires
            continue
        }
        if {[regexp {^\s*\(INTERCONNECT \S+/pad [^/\s]+ \(0\.0+::0\.0+\)\)$} $line]} {
            incr port_wires
            continue
        }
    }
    puts $target $line
    if {[regsub {\(IOPATH A_CLK A_DOUT} $line {(IOPATH A_BIST_CLK A_DOUT} bist_line]} {
        puts $target $bist_line
        incr bist_paths
    }
}
close $source
close $target
file delete $sdf.timer

puts "sdf $corner $mode: left out $bond_wires bond pad wires and $port_wires output port wires,\
    added $bist_paths BIST clock read paths"
