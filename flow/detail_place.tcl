source [file join [file dirname [info script]] open.tcl]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement
repair_design

detailed_placement
check_placement -verbose
source [file join [file dirname [info script]] spares.tcl]
fix_spares

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
