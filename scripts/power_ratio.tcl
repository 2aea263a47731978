foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $::env(DEF_FILE)
read_sdc $::env(SDC_FILE)

# extracted parasitics when given, else estimates from the placement
if {$::env(SPEF_FILE) ne ""} {
  read_spef $::env(SPEF_FILE)
} else {
  source $::env(RC_FILE)
  estimate_parasitics -placement
}

read_saif -scope $::env(SAIF_SCOPE) $::env(SAIF_FILE)
report_activity_annotation > $::env(ANNOTATION_REPORT)
report_power -digits 6 > $::env(POWER_REPORT)
report_power -instances [get_cells *] -digits 9 -format json > $::env(INSTANCE_REPORT)
