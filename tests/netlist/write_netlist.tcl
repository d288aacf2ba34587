# ------------------------------------------------------------------------------
# write_netlist.tcl    Verilog netlist of a placed database
# ------------------------------------------------------------------------------

# Physical-only cells stay in, so that their empty models are used too.
read_db $::env(NETSIM_DB)
write_verilog $::env(NETSIM_NETLIST)
puts "FLOW-DONE netlist"
