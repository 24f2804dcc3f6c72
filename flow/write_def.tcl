read_db $::env(IFS_IN)
write_def $::env(IFS_OUT)
