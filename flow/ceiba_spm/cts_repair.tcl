source flow/ceiba_spm/stage.tcl
open_top $build/cts_tree.odb
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7
time_on_tree placement
report_stage_timing $build/reports/cts_pre_repair.rpt

# SETUP REPAIR
# Two path groups miss by about 500 ps for reasons in the RTL: the response round trip from
# the XR grant through a partition, and the register bridge's creg_valid into the home agent's
# read data. Repair can't close them and, unbounded, had not finished after 11 minutes on 2,051
# failing endpoints. Three passes and 20 iterations took 6 minutes on the trial top. Repair
# keeps 10 ps for routing, and what is left is reported below.
set start [clock seconds]
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_passes 3 -max_iterations 20
puts "setup repair took [expr {[clock seconds] - $start}] s"
detailed_placement -max_displacement {150 60}

# HOLD REPAIR
# At both corners, to 5 ps. The flow SDC leaves scan_en and test_mode free, so shift paths
# through SI are repaired with the functional ones.
estimate_parasitics -placement
set start [clock seconds]
repair_timing -hold -hold_margin 5
puts "hold repair took [expr {[clock seconds] - $start}] s"
detailed_placement -max_displacement {150 60}
check_placement -verbose
global_connect
check_supplies $block

# REPORTS
estimate_parasitics -placement
report_stage_timing $build/reports/cts.rpt
report_long_paths $build/reports/cts_paths.rpt 40
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/cts_electrical.rpt
report_cell_shares $build/reports/cts_cells.rpt

save_stage $build/cts.odb
