source [file join [file dirname [info script]] .. common session.tcl]
source [file join [file dirname [info script]] .. common cells.tcl]

# SETTINGS
# The margins are those of the tree and global route stages. Hold keeps 10 ps, because sign-off
# read a path repaired to 5 ps at -1 ps.
set eco_step $::env(ECO_STEP)
set eco_input $::env(STAGE_INPUT)
set eco_output $::env(STAGE_OUTPUT)
set eco_reports $::env(REPORT_DIR)
set eco_sdc $::env(FLOW_SDC)
set eco_rules $::env(RCX_RULES)
set eco_electrical_margin 10
set eco_setup_margin 10
# No gate cloning: on the routed partition of revision 1 a clone on the response grant copy's
# fanout took the flop's output net from 2.5 to 11.5 fF after rerouting, and the response
# outputs went from -15.3 to -89.8 ps (bank-11).
set eco_setup_options {-repair_tns 100 -skip_gate_cloning}
set eco_hold_margin 10
set eco_displacement {50 20}
set eco_clock_slew 80
set eco_route_options {}
set eco_route_iterations 64

open_stage [expr {$eco_step eq "after" ? $eco_output : $eco_input}] $eco_sdc
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

source [file join [file dirname [info script]] .. common eco.tcl]
