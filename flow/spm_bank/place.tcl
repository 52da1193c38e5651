source [file join [file dirname [info script]] .. common session.tcl]
source [file join [file dirname [info script]] .. common timing.tcl]
open_stage $::env(STAGE_INPUT) $::env(FLOW_SDC)
check_constraints

# PORT BUFFERS
# Synthesis buffers are dropped and rebuilt by repair once the cells have places.
remove_buffers
buffer_ports

# GLOBAL PLACEMENT
set signal_layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $signal_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $signal_layers 0.25
global_placement -timing_driven -routability_driven -density 0.60

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design
set ties {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^TIE(HI|LO)} $master -> level]} {
    dict set ties $master [expr {$level eq "HI" ? "H" : "L"}]
  }
}
dict for {master pin} $ties {
  repair_tie_fanout -separation 1 [lindex [get_lib_pins */$master/$pin] 0]
}
detailed_placement

# SETUP REPAIR
# Repair to 25 ps of slack, which the clock tree's skew and the routed wires will take.
estimate_parasitics -placement
repair_timing -setup -setup_margin 25 -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies [ord::get_db_block]

# REPORT
estimate_parasitics -placement
report_stage_timing $::env(REPORT_DIR)/place_flow.rpt

save_stage $::env(STAGE_OUTPUT)
