# Netlist from a layout database

read_db $::env(DPD_ODB)
write_verilog $::env(DPD_NETLIST_OUT)
