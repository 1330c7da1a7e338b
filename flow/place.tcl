source $::env(ROOT)/flow/libraries.tcl

read_db $::env(FLOW_DIR)/3_2_scan_stitch.odb
source $::env(ROOT)/flow/modes.tcl

# electrical repair, then legal rows
estimate_parasitics -placement
repair_design -cap_margin 10 -slew_margin 10
detailed_placement

# setup repair on placed wires, ahead of the clock tree
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

write_db $::env(FLOW_DIR)/3_3_place.odb
write_def $::env(FLOW_DIR)/3_3_place.def
