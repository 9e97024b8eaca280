# Netlist and DEF of a layout database, for the design checks

read_db $::env(CHECK_LAYOUT_DB)
write_verilog $::env(CHECK_NETLIST)
write_def $::env(CHECK_DEF)
