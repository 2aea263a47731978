# the views as a user reads them, each timing view at its corner, the abstract beside the kit's cells and
# the netlist under one mode's constraints
define_corners slow fast
read_liberty -corner slow $::env(VIEW_SLOW_LIB)
read_liberty -corner fast $::env(VIEW_FAST_LIB)
foreach lib $::env(LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
foreach lef [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS) $::env(VIEW_LEF)] {
  read_lef $lef
}
read_verilog $::env(VIEW_NETLIST)
link_design $::env(DESIGN_NAME)

read_sdc $::env(VIEW_SDC)
puts "views: read $::env(VIEW_SDC), [llength [all_inputs]] inputs, [llength [all_outputs]] outputs"
