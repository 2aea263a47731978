foreach lef [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)

initialize_floorplan -die_area $::env(DIE_AREA) -core_area $::env(CORE_AREA) -site $::env(PLACE_SITE)

# tracks on the cells' grid, which the kit's default pitches miss
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28

# utilization with flops counted as the scan flops they become
set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster $::env(SCAN_FLOP)]
set scan_area [expr {[$scan_master getWidth] * [$scan_master getHeight]}]
set flop_name [string map {sdf df} $::env(SCAN_FLOP)]
set used 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $flop_name} {
    set used [expr {$used + $scan_area}]
  } else {
    set used [expr {$used + [$master getWidth] * [$master getHeight]}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
puts [format "floorplan: core %.2f x %.2f um, utilization %.2f%%" \
  [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]] [expr {100 * $used / $core_area}]]

write_db $::env(OUTPUT_DB)
