source constraints/ceiba_spm/shift.sdc

# Capture mode: the scan multiplexers select the functional data.
set_case_analysis 0 [get_ports scan_en]
