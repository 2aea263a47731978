foreach lef [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(INPUT_DEF)

# the kit's rules with the technology's cut resistances, as sign-off extracts
foreach {cut ohms} $::env(CUT_RESISTANCE) {
  [[ord::get_db_tech] findLayer $cut] setResistance $ohms
}
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OUTPUT_SPEF)

# corner copies, with the capacitance scaled as sign-off scales it
set spef_file [open $::env(OUTPUT_SPEF)]
set spef [read $spef_file]
close $spef_file
foreach {corner scale} $::env(CORNER_CAPACITANCE_SCALE) {
  if {![regsub {\n\*C_UNIT 1 PF\n} $spef "\n*C_UNIT $scale PF\n" scaled]} {
    error "no capacitance unit of 1 PF in $::env(OUTPUT_SPEF)"
  }
  set copy [open [file rootname $::env(OUTPUT_SPEF)]_$corner.spef w]
  puts -nonewline $copy $scaled
  close $copy
}
