source constraints/ceiba_spm/shift.sdc

# Capture: every scan flop takes D. scan_en is held at 0 on the port, as in the chip, which
# leaves the clock gates on their functional enables.
set_case_analysis 0 [get_ports scan_en]
# The scan flops' SE pins follow the port again.
unset_case_analysis $scan_enables
