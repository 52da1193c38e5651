# CLOCK
# The partition sees its own scan clock phase on clk, so one 10 ns clock serves every phase.
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Test mode selects the scan clock at the top and disables the SRAMs.
set_case_analysis 1 [get_ports test_mode]
# Capture: every scan flop takes D, and the clock gates follow their functional enables, so
# every register is clocked.
set_case_analysis 0 [get_ports scan_en]
