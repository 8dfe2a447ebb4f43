# ------------------------------------------------------------------------------
# scan_sim_netlist.tcl  Placed netlist for the scan shift simulation
# ------------------------------------------------------------------------------

read_db $::env(SCAN_SIM_DB)
write_verilog $::env(SCAN_SIM_NETLIST)
