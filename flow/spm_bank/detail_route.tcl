source [file join [file dirname [info script]] .. common session.tcl]
read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
if {![grt::have_routes]} {
  error "$::env(STAGE_INPUT) holds no global route"
}

# DETAILED ROUTE
# The router keeps to the global route's layers, M2 to M6, and reaches the cells' M1 pins from
# there. Nothing goes above M6.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
# Eight threads, pinned: the router is most of the partition's build, and took 87 minutes on
# four (power-02).
set_thread_count 8
detailed_route -output_drc $::env(REPORT_DIR)/route_drc.rpt -drc_report_iter_step 5 -verbose 1

# CHECKS
# The router's last marker file holds one block for each violation that is left.
if {![file exists $::env(REPORT_DIR)/route_drc.rpt]} {
  error "the detailed router wrote no marker file"
}
set handle [open $::env(REPORT_DIR)/route_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
set handle [open $::env(REPORT_DIR)/route.rpt w]
puts $handle "router violations $violations"
close $handle
if {$violations > 0} {
  save_stage $::env(STAGE_OUTPUT).violations
  error "detailed route ends with $violations violations, see route_drc.rpt"
}
check_antennas -report_file $::env(REPORT_DIR)/route_antennas.rpt

save_stage $::env(STAGE_OUTPUT)
