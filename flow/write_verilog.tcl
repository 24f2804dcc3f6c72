read_db $::env(IFS_IN)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(IFS_OUT)
