source $::env(ROOT)/flow/views.tcl
read_corner_views typical
read_verilog $::env(NETLIST)
link_design rosetown

# capture cycle
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# registers that take SRAM read data in a capture
set outputs [get_pins -hierarchical */A_DOUT*]
set captures [dict create]
foreach path [find_timing_paths -from $outputs -group_path_count 1000000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint] {
    dict set captures [get_full_name [[$path pin] instance]] 1
}

# their places in the chains
set file [open $::env(CHAINS) r]
set placed 0
while {[gets $file line] >= 0} {
    if {[regexp {^(\d+)\s+(\d+)\s+(\S+)\s*$} $line -> chain position name] && [dict exists $captures $name]} {
        puts "$chain $position $name"
        incr placed
    }
}
close $file
puts "SRAM outputs [llength $outputs], capture registers [dict size $captures], in chains $placed"
