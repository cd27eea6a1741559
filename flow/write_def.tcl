# DEF of a saved step: DEF_SOURCE (.odb) to DEF_TARGET

read_db $::env(DEF_SOURCE)
write_def $::env(DEF_TARGET)
