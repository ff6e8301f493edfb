read_db $::env(DATABASE)
write_def $::env(DEF)
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R TAPCELL_ASAP7_75t_L TAPCELL_ASAP7_75t_SL} $::env(NETLIST)
