source $::env(ROOT)/flow/libraries.tcl

read_db $::env(FLOW_DIR)/4_cts.odb
set clock_tree_built 1
source $::env(ROOT)/flow/modes.tcl

# layers
# Metal1 carries the rails and the cells' pins, so routes start on Metal2, and Metal1 serves pin access alone
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# capacity
# Metal2 and Metal3 keep room for pin access, which speeds up the detailed route
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# clock trunks
# the router gives up a net's non-default rule where Metal2 and Metal3 stay congested, so the trunks keep to Metal4
# and Metal5, apart from the ways into their pins. A length limit that no trunk comes near (the longest is under
# 1,000 um of route) makes them route first and give way last, where a crowded channel at an SRAM's end took the
# rule from a tap_tck hop
source $::env(ROOT)/flow/clock_trunks.tcl
set trunk_names [lmap net [clock_trunk_nets] { $net getName }]
set trunk_nets [get_nets $trunk_names]
if {[llength $trunk_nets] != [llength $trunk_names]} { error "[llength $trunk_nets] of [llength $trunk_names] trunk nets found" }
set_net_routing -layers Metal4-Metal5 -max_length 3000 $trunk_nets

global_route -congestion_report_file $::env(FLOW_DIR)/5_1_congestion.rpt -allow_congestion -verbose

# repair on global routes
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -cap_margin 10 -slew_margin 10
# setup with 200 ps in hand for the detailed routes to come
repair_timing -setup -setup_margin 0.2
source $::env(ROOT)/flow/hold_padding.tcl
raise_sram_hold_margin
repair_timing -hold -hold_margin 0.05 {*}$::hold_repair_options
pad_hold_ends 0.05
detailed_placement
global_route -end_incremental -congestion_report_file $::env(FLOW_DIR)/5_1_congestion.rpt
check_clock_trunks

# antennas
repair_antennas sg13g2_antennanp -ratio_margin 30
check_antennas

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_clock_pin_slew 0.15 {func_slow shift_slow bist_slow} 20

write_db $::env(FLOW_DIR)/5_1_global_route.odb
write_def $::env(FLOW_DIR)/5_1_global_route.def
write_guides $::env(FLOW_DIR)/5_1_global_route.guide
