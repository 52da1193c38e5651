source [file join [file dirname [info script]] .. common session.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]
open_stage $::env(STAGE_INPUT) $::env(FLOW_SDC)
set block [ord::get_db_block]

# FLOP SWAP
set sequential {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![regexp {^(DFFHQNx|ICGx)} [$master getName]]} {
    lappend sequential "[$inst getName] ([$master getName])"
  }
}
if {[llength $sequential]} {
  error "sequential cells without a scan replacement: [join [lrange $sequential 0 9] {, }]"
}
set scan_enable [[$block findBTerm scan_en] getNet]
set flops [scan_swap_flops $block $scan_enable]

# COARSE PLACEMENT
# The chains are ordered by location, so the flops need a first placement. The placement stage
# starts again from scratch.
global_placement -density 0.60 -overflow 0.3

# STITCHING
set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
  incr chains
}
set order [scan_order $flops $chains]
scan_stitch $block $order BUFx2_ASAP7_75t_L
scan_write_chains $::env(SCAN_CHAINS) $order
global_connect
check_supplies $block

# REPORT
set longest 0
foreach chain $order {
  set longest [expr {max($longest, [llength $chain])}]
}
set report [open $::env(REPORT_DIR)/scan.rpt w]
puts $report "scan flops [llength $flops]"
puts $report "chains $chains, longest $longest"
puts $report "chains needed at 1000 flops each [expr {([llength $flops] + 999) / 1000}]"
close $report

save_stage $::env(STAGE_OUTPUT)
