foreach lib $::env(VIEW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(INPUT_DB)
read_spef $::env(SPEF_FILE)

# the constraints come without set_driving_cell, which the model would count into every arc.
# scan_en is left free, as in the flow after the tree, so that its setup and hold reach the model
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
unset_case_analysis [get_ports scan_en]

file mkdir [file dirname $::env(OUTPUT_LIB)]
write_timing_model -library_name $::env(LIBRARY_NAME) -cell_name $::env(DESIGN_NAME) $::env(OUTPUT_LIB)

# area, leakage and the mean clock arrival at the registers from an ideal edge at clk
set arrival [mean_clock_arrival clk]
with_output_to_variable power {report_power -digits 6}
if {![regexp -line {^Total\s+\S+\s+\S+\s+(\S+)} $power -> leakage]} {
  error "views: no total leakage in the power report"
}
set die [[ord::get_db_block] getDieArea]
set area [expr {[ord::dbu_to_microns [$die dx]] * [ord::dbu_to_microns [$die dy]]}]

# the model's area counts the cells and fill, while a block takes its outline. The mean arrival goes in as an
# attribute of its own, because the port budgets count from it
set handle [open $::env(OUTPUT_LIB)]
set model [read $handle]
close $handle
if {![regexp {leakage_power_unit : 1pW;} $model]} {
  error "views: the model's leakage unit is not 1pW"
}
set found [regexp -all {\n\s*area : [0-9.eE+-]+;} $model]
if {$found != 1} {
  error "views: the model has $found area lines, one expected"
}
regsub {\n(\s*)area : [0-9.eE+-]+;} $model [format "\n\\1area : %.4f;\n\\1cell_leakage_power : %.1f;\n\\1mean_clock_arrival : %.4f;" \
  $area [expr {$leakage * 1e12}] $arrival] model
if {[regsub {\n  cell \(} $model "\n  define (mean_clock_arrival, cell, float);\n  cell (" model] != 1} {
  error "views: no cell group in the model"
}
set handle [open $::env(OUTPUT_LIB) w]
puts -nonewline $handle $model
close $handle
puts "views: $::env(LIBRARY_NAME) area [format %.2f $area] um2, leakage [format %.4g $leakage] W,\
  mean clock arrival [format %.4f $arrival] ns"
