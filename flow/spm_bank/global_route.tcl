source [file join [file dirname [info script]] .. common session.tcl]
source [file join [file dirname [info script]] .. common timing.tcl]
source [file join [file dirname [info script]] .. common cells.tcl]
open_stage $::env(STAGE_INPUT) $::env(FLOW_SDC)
set block [ord::get_db_block]

# LAYERS
# M2 carries the followpin rails and most pin access, and M3 the south-edge pins, so both keep
# more room for the detailed router than the layers above.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0.20

# GLOBAL ROUTE
# Overflow is allowed here so that the congestion report is written, and the stage stops on
# it below, before any repair. Pin access is left to the detailed router, which computes it
# again in any case.
utl::redirectStringBegin
global_route -allow_congestion -congestion_iterations 50 -verbose \
  -congestion_report_file $::env(REPORT_DIR)/grt_congestion.rpt
set text [utl::redirectStringEnd]
puts -nonewline $text
set totals [regexp -all -inline -line {^Total\s.*$} $text]
set handle [open $::env(REPORT_DIR)/grt_overflow.rpt w]
puts $handle [join [regexp -all -inline -line {^(?:Layer|M\d|Total)\s.*$} $text] "\n"]
close $handle
if {![regexp {^Total\s.*\s(\d+)\s*$} [lindex $totals end] -> total_overflow]} {
  error "no overflow total in the global router's output"
}
if {$total_overflow > 0} {
  save_stage $::env(STAGE_OUTPUT).congested
  error "global route overflows by $total_overflow, see grt_congestion.rpt"
}

# TIMING ON ROUTED ESTIMATES
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set ::clock_tree_built 1
foreach sdc $::env(FLOW_SDC) {
  read_checked_sdc $sdc
}
report_stage_timing $::env(REPORT_DIR)/grt_pre_repair.rpt

# REPAIR
# Legalization after each repair moves cells, and the nets that change are routed again
# incrementally. The incremental router is opened only around legalization, as ORFS does:
# opened across repair_timing, it stopped with GRT-0228 (an edge usage of 65535).
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/grt_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/grt_congestion_repair.rpt
check_placement -verbose
global_connect
check_supplies $block

# REPORT
estimate_parasitics -global_routing
report_stage_timing $::env(REPORT_DIR)/grt.rpt
report_cell_shares $::env(REPORT_DIR)/grt_cells.rpt

save_stage $::env(STAGE_OUTPUT)
