read_db $::env(INPUT_DB)

source $::env(PIN_SITES)

write_db $::env(OUTPUT_DB)
