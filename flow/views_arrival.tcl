foreach lib $::env(VIEW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(INPUT_DB)
read_spef $::env(SPEF_FILE)

# the mode's own constraints, driving cells included, as sign-off reads them
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)

set arrival [mean_clock_arrival clk]
set handle [open $::env(OUTPUT_ARRIVAL) a]
puts $handle "$::env(MODE) [format %.4f $arrival]"
close $handle
puts "views: $::env(MODE) mean clock arrival [format %.4f $arrival] ns"
