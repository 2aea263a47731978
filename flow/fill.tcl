source [file join [file dirname [info script]] open_corners.tcl]

# plain fill cells only: the decap cells break the Metal1 spacing rule M1.b
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# metal fill to the kit's density rules on Metal1 to TopMetal1, with TopMetal2 left to the chip's fill
density_fill -rules $::env(FILL_RULES)

write_db $::env(OUTPUT_DB)
