# Stage database as DEF, for tools that can't read the router's database
read_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)
