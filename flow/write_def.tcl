read_db $::env(CHE_ODB)
write_def $::env(CHE_DEF)
