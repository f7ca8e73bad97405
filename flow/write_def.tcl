# Database to DEF

read_db $::env(DPD_ODB)
write_def $::env(DPD_DEF)
