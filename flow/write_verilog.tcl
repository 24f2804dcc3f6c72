read_db $::env(IFS_IN)
write_verilog -remove_cells {TAPCELL*} $::env(IFS_OUT)
