source [file join [file dirname [info script]] open_corners.tcl]
set reports $::env(RESULTS_DIR)/reports
file mkdir $reports

# capacity per layer: Metal1 holds the rails and the cell pins and takes short hops only; a crowded
# Metal2 slows detailed routing most, Metal3 less; Metal5 and TopMetal1 over the macros are the grid's
foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

global_route -congestion_report_file $reports/congestion.rpt -verbose

estimate_parasitics -global_routing
# the register that the port budgets count from is chosen with the wires, as sign-off chooses it
read_constraints
puts "global route: before repair"
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3

# repair what the routes show, then route the changed nets again
global_route -start_incremental
repair_limits
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
repair_limits
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
puts "global route: after repair"
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
unset_case_analysis [get_ports test_mode]
report_check_types -max_slew -max_capacitance -max_fanout -violators
read_constraints
report_checks -path_delay max -group_path_count 50 -format end > $reports/global_route_setup.txt
report_checks -path_delay min -group_path_count 50 -format end > $reports/global_route_hold.txt

# diodes where long wires reach gates, with a margin for what detailed routing adds
repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
check_antennas -report_file $reports/global_route_antennas.txt
check_placement -verbose

write_db $::env(OUTPUT_DB)
