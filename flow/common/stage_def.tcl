# DEF of a stage database for its picture
read_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)
