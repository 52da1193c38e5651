read_db $::env(SCAN_DB)

# Physical-only cells have no model and no signal pins.
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(SCAN_NETLIST)
