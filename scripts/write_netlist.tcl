# ---------------------------------------------------------------------------
# write_netlist.tcl  Gate-level netlist written from a database
# ---------------------------------------------------------------------------

read_db $::env(NETLIST_DB)
write_verilog $::env(NETLIST_OUT)
