source [file join [file dirname [info script]] open_corners.tcl]
set reports $::env(RESULTS_DIR)/reports
file mkdir $reports

foreach corner {slow fast} {
  read_spef -corner $corner [file rootname $::env(SPEF_FILE)]_$corner.spef
}
read_constraints

set summary $reports/final_summary.txt
report_worst_slack -max -digits 3 > $summary
report_tns -digits 3 >> $summary
report_worst_slack -min -digits 3 >> $summary
report_tns -min -digits 3 >> $summary
report_clock_latency -digits 3 >> $summary
unset_case_analysis [get_ports test_mode]
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $summary
read_constraints
report_design_area >> $summary
foreach {side name} {max setup min hold} {
  set paths $reports/final_$name.txt
  report_checks -path_delay $side -group_path_count 50 -format end > $paths
  report_checks -path_delay $side -format full_clock_expanded -fields {fanout cap slew} -digits 3 >> $paths
}
check_antennas -report_file $reports/final_antennas.txt
puts [exec cat $summary]
