# DEF of a database, for its digest
read_db $::env(NBIC_DB)
write_def $::env(NBIC_DEF)
