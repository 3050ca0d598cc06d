# ----------------------------------------------------------------------------
# write_netlist.tcl  Verilog netlist of a placed or routed database
# ----------------------------------------------------------------------------
read_db $::env(DESIGN_ODB)
write_verilog $::env(NETLIST)
