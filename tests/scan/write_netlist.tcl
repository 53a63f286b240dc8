# Netlist of a placed level

read_db $::env(INPUT_DB)
write_verilog $::env(OUTPUT_V)
