source flow/ceiba_spm/stage.tcl
read_db $build/grt.odb
set block [ord::get_db_block]
if {![grt::have_routes]} {
  error "$build/grt.odb holds no global route"
}

# DETAILED ROUTE
# The router keeps to the global route's layers, M2 to M7, and reaches the cells' M1 pins from
# there. M8 and M9 hold the supply mesh only.
set_routing_layers -signal M2-M7 -clock M6-M7

# The top's router runs on eight threads, pinned, as the longest stage of the flow. It stops
# after its twelfth iteration: the top of top-12 still had 1,201 violations after ten, at five
# minutes an iteration and 4 to 7% fewer each time, where the top of top-11 was clean after
# nine. What is left then stays in the database and in route.rpt.
set_thread_count 8
set start [clock seconds]
detailed_route -output_drc $build/reports/route_drc.rpt -drc_report_iter_step 5 -verbose 1 \
  -droute_end_iter 12
puts "detailed route took [expr {[clock seconds] - $start}] s"

# CHECKS
# The router's last marker file holds one block for each violation that is left.
if {![file exists $build/reports/route_drc.rpt]} {
  error "the detailed router wrote no marker file"
}
set handle [open $build/reports/route_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
set handle [open $build/reports/route.rpt w]
puts $handle "router violations $violations"
close $handle
# The first full pass keeps a routed database with its violations, so that fill, GDS and
# sign-off run on it and sign-off's routing and DRC checks judge them. The count stays in
# route.rpt.
if {$violations > 0} {
  puts "detailed route ends with $violations violations, see route_drc.rpt"
}
check_antennas -report_file $build/reports/route_antennas.rpt

save_stage $build/routed.odb
