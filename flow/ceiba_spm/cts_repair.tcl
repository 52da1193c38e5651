source flow/ceiba_spm/stage.tcl
open_top $build/cts_tree.odb
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M6-M7
time_on_tree placement
report_stage_timing $build/reports/cts_pre_repair.rpt

# ELECTRICAL REPAIR
# The tree stage's repair_design runs before its pads and the repair below. On the routed top
# of 1ece357 sign-off found 772 pins over the 320 ps slew limit at SS, worst on the response
# merge's long nets (0.79 ns, where this stage's report had 0.51 ns on placement estimates),
# and this stage still reported up to 482 ps in the trial of top-14. Repair aims 25% under
# the limits, as the routed slews ran about 1.5 times the estimates.
# The clock root's cells are fixed (dont_touch), and repair_design stops with RSZ-3006 on a net
# that it would buffer ahead of one of their pins, such as a mux's test mode input. Those
# signal nets are left as the tree stage's own repair made them.
# Wires longer than 100 um are buffered whatever their estimated slew. In top-22 the scan
# enable nets of the link unit's clock gates, one BUFx16f to 24 SE pins over 144 um (half
# perimeter), met the repair's target on placement estimates and read up to 470.7 ps routed
# (sign-off, 192 of its 219 slew misses at SS).
set held {}
foreach inst [$block getInsts] {
  if {![$inst isDoNotTouch]} continue
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {[$pin isInputSignal] && $net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend held [$net getName]
    }
  }
}
set held [lsort -unique $held]
foreach name $held {
  set_dont_touch [get_nets $name]
}
puts "electrical repair: [llength $held] signal nets into fixed clock cells held"
# No net drives more than 24 pins after this repair (a limit of this session only, not of the
# SDC). In top-25 the link unit's scan enable nets were one BUFx24 to 117 SE pins within 62 um
# (half perimeter), under the target on placement and global route estimates, and 428 ps
# routed (159 of the 168 slew misses of the routed top).
set_max_fanout 24 [current_design]
estimate_parasitics -placement
set start [clock seconds]
repair_design -slew_margin 25 -cap_margin 25 -max_wire_length 100
puts "electrical repair took [expr {[clock seconds] - $start}] s"
foreach name $held {
  unset_dont_touch [get_nets $name]
}
detailed_placement -max_displacement {150 60}
estimate_parasitics -placement

# SETUP REPAIR
# Two path groups miss by about 500 ps for reasons in the RTL: the response round trip from
# the XR grant through a partition, and the register bridge's creg_valid into the home agent's
# read data. Repair can't close them and, unbounded, had not finished after 11 minutes on 2,051
# failing endpoints. Three passes and 20 iterations took 6 minutes on the trial top. Repair
# keeps 10 ps for routing, and what is left is reported below.
set start [clock seconds]
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_passes 3 -max_iterations 20
puts "setup repair took [expr {[clock seconds] - $start}] s"
detailed_placement -max_displacement {150 60}

# HOLD REPAIR
# At both corners, to 5 ps. The flow SDC leaves scan_en and test_mode free, so shift paths
# through SI are repaired with the functional ones.
estimate_parasitics -placement
set start [clock seconds]
repair_timing -hold -hold_margin 5
puts "hold repair took [expr {[clock seconds] - $start}] s"
detailed_placement -max_displacement {150 60}
check_placement -verbose
global_connect
check_supplies $block

# REPORTS
estimate_parasitics -placement
report_stage_timing $build/reports/cts.rpt
report_long_paths $build/reports/cts_paths.rpt 40
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/cts_electrical.rpt
report_cell_shares $build/reports/cts_cells.rpt

save_stage $build/cts.odb
