source $::env(ROOT)/flow/libraries.tcl

set from [expr {[info exists ::env(FINAL_FROM)] ? $::env(FINAL_FROM) : "$::env(FLOW_DIR)/6_eco"}]
set to [expr {[info exists ::env(FINAL_TO)] ? $::env(FINAL_TO) : "$::env(FLOW_DIR)/6_final"}]
read_db $from.odb

# ports and names as sign-off reads them
source $::env(ROOT)/flow/port_pins.tcl
source $::env(ROOT)/flow/escape_names.tcl

write_db $to.odb
write_def $to.def
