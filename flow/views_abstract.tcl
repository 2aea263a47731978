read_db $::env(INPUT_DB)
file mkdir [file dirname $::env(OUTPUT_LEF)]

# every layer that the block uses is blocked over the whole die, which leaves TopMetal2 to the chip grid
write_abstract_lef -bloat_occupied_layers $::env(OUTPUT_LEF)
