source [file join [file dirname [info script]] .. common session.tcl]
source [file join [file dirname [info script]] .. common timing.tcl]

# Sign-off's functional mode at the slow corner alone, with placement parasitics and ideal clocks.
open_stage $::env(STAGE_INPUT) $::env(REPORT_SDC) slow
estimate_parasitics -placement
report_stage_timing $::env(REPORT_DIR)/$::env(REPORT_NAME).rpt
report_long_paths $::env(REPORT_DIR)/$::env(REPORT_NAME)_paths.rpt 40
report_long_paths $::env(REPORT_DIR)/$::env(REPORT_NAME)_internal.rpt 40 -from [all_registers] -to [all_registers]
