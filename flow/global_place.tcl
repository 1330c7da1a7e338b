source $::env(ROOT)/flow/libraries.tcl

read_db $::env(FLOW_DIR)/2_4_spares.odb
source $::env(ROOT)/flow/modes.tcl

global_placement -timing_driven -density 0.70 -pad_left 1 -pad_right 1

write_db $::env(FLOW_DIR)/3_1_global_place.odb
