foreach lef [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(INPUT_DEF)

save_image -width 2400 $::env(OUTPUT_IMAGE)
