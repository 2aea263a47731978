# one mode at one corner in a session of its own, as sign-off times them
set libraries [dict get [list slow $::env(LIB_FILES) fast $::env(FAST_LIB_FILES)] $::env(CORNER)]
foreach lib $libraries {
  read_liberty $lib
}
read_db $::env(INPUT_DB)
read_spef $::env(SPEF_FILE)

# after the parasitics, which move the register that the port budgets count from
set ::clock_tree_built 1
foreach item $::env(MODE_SDC_FILES) {
  lassign [split $item =] mode sdc
  dict set mode_sdc $mode $sdc
}
read_sdc [dict get $mode_sdc $::env(MODE)]

set report $::env(RESULTS_DIR)/reports/timing_$::env(MODE)_$::env(CORNER).txt
report_worst_slack -max -digits 4 > $report
report_worst_slack -min -digits 4 >> $report
report_checks -path_delay max -group_path_count 20 -format end -digits 4 >> $report
report_checks -path_delay min -group_path_count 20 -format end -digits 4 >> $report
report_checks -path_delay max -format full_clock_expanded -digits 4 >> $report
report_checks -path_delay min -format full_clock_expanded -digits 4 >> $report
puts [exec head -2 $report]

# full paths for the tables of worst paths by unit (flow/paths_by_unit.py)
report_checks -path_delay max -group_path_count 300 -digits 4 > $::env(RESULTS_DIR)/reports/paths_$::env(MODE)_$::env(CORNER)_max.txt
report_checks -path_delay min -group_path_count 300 -digits 4 > $::env(RESULTS_DIR)/reports/paths_$::env(MODE)_$::env(CORNER)_min.txt
