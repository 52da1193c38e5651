source [file join [file dirname [info script]] .. common session.tcl]
source [file join [file dirname [info script]] .. common cells.tcl]
open_stage $::env(STAGE_INPUT) $::env(FLOW_SDC)
set block [ord::get_db_block]
# The clock must be propagated before the estimate, which leaves out the nets of an ideal clock.
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
foreach sdc $::env(FLOW_SDC) {
  read_checked_sdc $sdc
}

# SETUP AND HOLD REPAIR
# Setup keeps 15 ps for routing. Hold is repaired to 10 ps at both corners, because sign-off
# read a path repaired to 5 ps at -1 ps. The flow SDC leaves scan_en and test_mode free, so
# shift paths through SI are repaired with the functional ones.
repair_timing -setup -setup_margin 15 -repair_tns 100
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
global_connect
check_supplies $block

# REPORT
# Slack is reported in fresh sessions, one corner each, after the stage.
report_cell_shares $::env(REPORT_DIR)/cts_cells.rpt

save_stage $::env(STAGE_OUTPUT)
