# Verilog netlist of a database, for the gate-level simulations before the flow writes its own
read_db $::env(DB)
write_verilog $::env(OUT)
