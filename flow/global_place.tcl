source [file join [file dirname [info script]] open.tcl]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The regions hold each unit to its part of the floorplan while the cells spread. The placer closes a
# region to every cell outside its group, so buffers made during the spreading would find no rows:
# the netlist stays as it is here, and the regions go before the repairs, whose buffers sit freely.
source [file join [file dirname [info script]] regions.tcl]
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) -keep_resize_below_overflow 0

foreach group [$block getGroups] {
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

source [file join [file dirname [info script]] ties.tcl]
share_ties $::env(TIE_GROUP) $::env(TIE_SPAN)

# spare cells where the plan puts them, before any repair can take their rows
source [file join [file dirname [info script]] spares.tcl]
place_spares $::env(SPARE_PLAN) $::env(TIE_GROUP)

# a buffer at every output, which the repairs leave in place; inputs get theirs after the tree
buffer_ports -outputs

# repairs on the placed cells
estimate_parasitics -placement
repair_design
repair_timing -setup
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
