read_db $::env(INPUT_DB)
file mkdir [file dirname $::env(OUTPUT_DEF)]

# sign-off reads the DEF; the netlist leaves out the fill cells
write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
write_verilog -remove_cells $::env(FILL_CELLS) $::env(OUTPUT_NETLIST)

if {[info exists ::env(WRITE_GDS_TCL)]} {
  source $::env(WRITE_GDS_TCL)
}
