# CLOCK
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# test_mode and scan_en are left free here. With scan_en held, the timer passes no edge through
# the ICG test enable, and shift paths would get no hold repair.
