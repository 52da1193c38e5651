set build [expr {[info exists ::env(TOP_BUILD)] ? $::env(TOP_BUILD) : "build/ceiba_spm"}]
source flow/ceiba_spm/libraries.tcl
source flow/common/timing.tcl
read_db $build/scan.odb
read_sdc constraints/ceiba_spm/flow.sdc
source $platform/setRC.tcl
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}]

set block [ord::get_db_block]

# PORT BUFFERS
# Synthesis buffers are dropped and rebuilt by repair once cells have places.
remove_buffers
buffer_ports -inputs -outputs

source flow/ceiba_spm/anchors.tcl

# GLOBAL PLACEMENT
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_placement -timing_driven -density 0.6 -pad_left 1 -pad_right 1 -max_phi_coef 1.0 \
  -timing_driven_net_reweight_overflow {64 29}
foreach inst $anchored {
  $inst setPlacementStatus PLACED
}

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design
foreach {master pin} {TIEHIx1_ASAP7_75t_R H TIELOx1_ASAP7_75t_R L} {
  if {[llength [get_cells -quiet -filter "ref_name == $master" *]]} {
    repair_tie_fanout -separation 1 [lindex [get_lib_pins */$master/$pin] 0]
  }
}

# SETUP REPAIR
# Bounded, on ideal clocks, so that weak drivers on long paths are sized before the tree.
# Unbounded, with 1,477 failing endpoints, it had not ended its first pass after 17 minutes
# (top-02). With the RTL of top-10 few endpoints miss, and three passes are enough.
set start [clock seconds]
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_passes 3 -max_iterations 20
puts "setup repair took [expr {[clock seconds] - $start}] s"

# LEGALIZATION
# Repair puts some wire buffers on the straight line across a partition, up
# to 51 um from the nearest row, beyond the default search of 27 um.
detailed_placement -max_displacement {150 60}
optimize_mirroring
check_placement -verbose

# SUPPLY PINS
# Cells added since the grid stage (scan flops, lockup latches, repair
# buffers) join the supply nets here. The power analysis leaves out an
# instance whose supply pin is on no net without a warning.
global_connect
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr open_pins }
  }
}
if {$open_pins} { error "$open_pins supply pins are on no net" }

# REPORTS
estimate_parasitics -placement
file mkdir $build/reports
report_stage_timing $build/reports/place.rpt
report_long_paths $build/reports/place_paths.rpt 40

write_db $build/placed.odb
