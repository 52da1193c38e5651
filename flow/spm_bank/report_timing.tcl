source [file join [file dirname [info script]] .. common session.tcl]
source [file join [file dirname [info script]] .. common timing.tcl]
source [file join [file dirname [info script]] .. common cells.tcl]

# One of sign-off's modes at one corner (slow unless REPORT_CORNER says otherwise). Before the
# tree, clocks are ideal and wires are estimated from placement. From the tree on, the clock is
# propagated before the wires are estimated (the estimate leaves out the nets of an ideal
# clock), and the SDC is read again on the built tree, with parasitics from placement, from
# the global route or extracted from the routed wires (REPORT_PARASITICS).
set corner [expr {[info exists ::env(REPORT_CORNER)] ? $::env(REPORT_CORNER) : "slow"}]
set parasitics [expr {[info exists ::env(REPORT_PARASITICS)] ? $::env(REPORT_PARASITICS) : "ideal"}]
open_stage $::env(STAGE_INPUT) $::env(REPORT_SDC) $corner

switch $parasitics {
  ideal {
    estimate_parasitics -placement
  }
  placement {
    set_wire_rc -clock -layer M5
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
  }
  global_route {
    set_wire_rc -clock -layer M5
    set_propagated_clock [all_clocks]
    estimate_parasitics -global_routing
  }
  extracted {
    set_propagated_clock [all_clocks]
    extract_parasitics -ext_model_file $::env(RCX_RULES)
  }
  default {
    error "unknown REPORT_PARASITICS $parasitics"
  }
}
if {$parasitics ne "ideal"} {
  set ::clock_tree_built 1
  foreach sdc $::env(REPORT_SDC) {
    read_checked_sdc $sdc
  }
}

report_stage_timing $::env(REPORT_DIR)/$::env(REPORT_NAME).rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  >> $::env(REPORT_DIR)/$::env(REPORT_NAME).rpt
report_long_paths $::env(REPORT_DIR)/$::env(REPORT_NAME)_paths.rpt 40
report_long_paths $::env(REPORT_DIR)/$::env(REPORT_NAME)_internal.rpt 40 -from [all_registers] -to [all_registers]
if {$parasitics ne "ideal"} {
  report_clock_skew > $::env(REPORT_DIR)/$::env(REPORT_NAME)_skew.rpt
  report_cell_shares $::env(REPORT_DIR)/$::env(REPORT_NAME)_cells.rpt
}
