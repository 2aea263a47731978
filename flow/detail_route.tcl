source [file join [file dirname [info script]] open_corners.tcl]
set reports $::env(RESULTS_DIR)/reports
file mkdir $reports

detailed_route -output_drc $reports/route_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

check_antennas -report_file $reports/route_antennas.txt

write_db $::env(OUTPUT_DB)
