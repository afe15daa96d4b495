# ============================================================================
# scan_netlist.tcl : gate netlist of a placed level
# ============================================================================

# The database carries its own technology and masters, so no LEF is read.
read_db $::env(DATABASE)
write_verilog $::env(NETLIST)
