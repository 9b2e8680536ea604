read_db $::env(LAYOUT)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST)
