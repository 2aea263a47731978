source [file join [file dirname [info script]] open_corners.tcl]

# plain fill cells only: the decap cells break the Metal1 spacing rule M1.b
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(OUTPUT_DB)
