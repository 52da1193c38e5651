# CLOCK
create_clock -name clk -period 1000 [get_ports clk]

# MODE
# No driving cell and no case analysis. A driving cell on clk would be counted into every arc of
# the model, and free test controls keep the scan arcs in it.
