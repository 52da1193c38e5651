# CLOCK
# The partition sees its own scan clock phase on clk, so one 10 ns clock serves every phase.
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Test mode selects the scan clock at the top and disables the SRAMs.
set_case_analysis 1 [get_ports test_mode]

# Scan flop SE pins
set scan_enables [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ SDF*" *] -filter "lib_pin_name == SE"]
# Shift: every scan flop takes SI, and every register is clocked. The case value goes on the
# flops' SE pins and scan_en stays free, because scan_en also drives the clock gates' test
# enables, and the kit's ICG passes no rising edge in OpenSTA while that pin is held at 1.
# OpenSTA keeps the D and SI checks of a scan flop whatever SE holds, so both test modes time both.
set_case_analysis 1 $scan_enables
