source [file join [file dirname [info script]] open.tcl]
set reports $::env(RESULTS_DIR)/reports
file mkdir $reports

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

# slow corner, func constraints: derates and uncertainty come from the SDC
report_worst_slack -max -digits 3 > $reports/summary.txt
report_tns -digits 3 >> $reports/summary.txt
report_worst_slack -min -digits 3 >> $reports/summary.txt
report_checks -path_delay max -group_path_count 500 -fields {fanout cap slew} -digits 3 > $reports/timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.txt

# congestion from a global route
global_route -allow_congestion -verbose -congestion_report_file $reports/congestion.rpt
