source flow/ceiba_spm/stage.tcl
open_top $build/cts.odb
set block [ord::get_db_block]

# LAYERS
# M8 and M9 carry the supply mesh. M2 holds most pin access, and M3 the partitions' M3 pins,
# so both keep more room for the detailed router. The followpin rails on M2 are already
# blockages to the router, and the spine's cells are sparse, so M2 keeps 0.4 rather than the
# 0.5 that left 50 gcells overflowing beside the local XQ (top-08).
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2 0.40
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.20

# GLOBAL ROUTE
# Overflow is allowed here so that the congestion report is written, and the stage stops on
# it below, before any repair. Each extra iteration on the top takes about two minutes, and
# 50 of them, as in the partition, had not ended after 45 minutes, so the top gets ten.
# The router writes no congestion report without overflow, so an older one is removed first.
file delete -force $build/reports/grt_congestion.rpt
set start [clock seconds]
utl::redirectStringBegin
global_route -allow_congestion -congestion_iterations 10 -verbose \
  -congestion_report_file $build/reports/grt_congestion.rpt
set text [utl::redirectStringEnd]
puts -nonewline $text
puts "global route took [expr {[clock seconds] - $start}] s"
set totals [regexp -all -inline -line {^Total\s.*$} $text]
set handle [open $build/reports/grt_overflow.rpt w]
puts $handle [join [regexp -all -inline -line {^(?:Layer|M\d|Total)\s.*$} $text] "\n"]
close $handle
if {![regexp {^Total\s.*\s(\d+)\s*$} [lindex $totals end] -> total_overflow]} {
  error "no overflow total in the global router's output"
}
# The detailed router is started only from a global route without overflow. Given 1,063
# overflowing gcells at the edges of the old XQ region, it had 1,201 violations left after
# ten iterations (top-12).
if {$total_overflow > 0} {
  save_stage $build/grt.odb.congested
  error "global route overflows by $total_overflow, see grt_congestion.rpt"
}

# TIMING ON ROUTED ESTIMATES
time_on_tree global_routing
report_stage_timing $build/reports/grt_pre_repair.rpt
set handle [open $build/reports/grt_clock.rpt w]
report_register_clock_spread $handle
close $handle

# REPAIR
# Electrical repair only. The last segment of a spine net into a partition pin carried up to
# 557.9 ps of slew on the global route, and the XQ bus misses behind it (-199.1 ps) are mostly
# that wire; the tree stage repaired on placement estimates, which put these nets under the
# limit. repair_design on the global route took 51 s in top-16. Hold repair here had not ended
# after 45 minutes (top-09), since every change is routed again, and setup repair after an
# hour (it also stopped on an assertion in top-16), so both are left to the ECO stage.
global_route -start_incremental
repair_design
detailed_placement -max_displacement {150 60}
global_route -end_incremental
check_placement -verbose
global_connect
check_supplies $block

# REPORTS
estimate_parasitics -global_routing
report_stage_timing $build/reports/grt.rpt
report_long_paths $build/reports/grt_paths.rpt 40
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/grt_electrical.rpt
report_cell_shares $build/reports/grt_cells.rpt

save_stage $build/grt.odb
