read_db $::env(FLOW_DB)
write_def $::env(FLOW_DEF)
write_verilog [file rootname $::env(FLOW_DEF)].v
