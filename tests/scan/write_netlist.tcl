# ==============================================================================
# write_netlist.tcl
# Verilog netlist of one layout stage
# ==============================================================================

read_db $::env(DATABASE)

# Taps, fill and decaps carry no logic
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST)
