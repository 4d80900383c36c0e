read_db $::env(ECO_START)
write_def $::env(ECO_RESULTS)/start.def
