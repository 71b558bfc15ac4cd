# Stage database as DEF and netlist, for tools that can't read the router's database
read_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)
write_verilog $::env(STAGE_VERILOG)
