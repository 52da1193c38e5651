source flow/ceiba_spm/stage.tcl

# SETTINGS
# Setup repair is bounded as in the tree stage, since the response round trip and the register
# bridge miss for reasons in the RTL and unbounded repair does not end on them. Legalization
# searches as far as in the earlier stages, for the wire buffers beside the partitions. The
# incremental global route gets the ten congestion iterations of the global route stage and
# leaves what overflows to the detailed router: with the stock 50 it had not ended after 18
# minutes on 6,888 changed nets.
set eco_step $::env(ECO_STEP)
set eco_input $build/routed.odb
set eco_output $build/eco.tmp.odb
set eco_reports $build/reports
set eco_sdc $top_sdc
set eco_rules $platform/rcx_patterns.rules
set eco_electrical_margin 10
set eco_setup_margin 10
set eco_setup_options {-repair_tns 100 -max_passes 3 -max_iterations 20}
set eco_hold_margin 5
set eco_displacement {150 60}
set eco_clock_slew 80
set eco_route_options {-allow_congestion -congestion_iterations 10}
set eco_route_iterations 12
set eco_route_sessions 1

open_top [expr {$eco_step in {route after} ? $eco_output : $eco_input}]
set_routing_layers -signal M2-M7 -clock M6-M7

# HOLD BUFFERS AT THEIR LOADS
# Repair times a net that it changes with no wire at all (EST-0027, wire load models, of which
# the kit has none), so it sees a hold buffer that drives a long wire as driving a pin. In
# top-20 five BUFx2 so placed along the 300 um input wire of local_req_wdata[85] made the worst
# setup path of the final top (-332.7 ps at SS). Placement estimates for the changed nets
# stopped setup repair (GRT-0703, and an abort in its journal, closure-4). Each new hold buffer
# with one load is therefore moved beside that load ahead of legalization, so that the wire
# stays with its old driver and the buffer drives what repair timed.
set eco_hold_at_load 1

# SETUP REPAIR LEFT OUT
# On the routed top of top-21 setup repair aborted in the resizer's journal in its first pass,
# four times: with its stock moves, without buffer removal, without buffering, and with only
# Vt swap, sizing and pin swap. The top's ECO therefore repairs slew and hold alone, and its
# setup misses stay for sign-off to judge.
# HOLD REPAIR LIMIT
# The routed top of top-19 misses hold by up to 120 ps at FF on thousands of endpoints, and
# hold repair stopped with RSZ-0060 after 15,274 buffers, which ended the stage. Here repair
# keeps what it inserted when it reaches the limit, and the misses stay for sign-off to judge.
rename repair_timing eco_repair_timing
proc repair_timing {args} {
  if {"-setup" in $args} {
    puts "eco: setup repair is left out at the top"
    return
  }
  if {[catch {eco_repair_timing {*}$args} message]} {
    if {![string match *RSZ-0060* $message]} {
      error $message
    }
    puts "eco: repair stopped at the buffer limit (RSZ-0060), its changes are kept"
  }
}

source flow/common/eco.tcl
