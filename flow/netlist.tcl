# Netlist of a stage's database, for equivalence checking
read_db $::env(BUILD)/$::env(STAGE).odb
write_verilog $::env(BUILD)/$::env(STAGE).v
