# Netlist of a stage's database, for checks that run before final.v exists
read_db $::env(FX_DATABASE)
write_verilog $::env(FX_NETLIST)
