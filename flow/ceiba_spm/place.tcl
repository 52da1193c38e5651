set build [expr {[info exists ::env(TOP_BUILD)] ? $::env(TOP_BUILD) : "build/ceiba_spm"}]
source flow/ceiba_spm/libraries.tcl
source flow/common/timing.tcl
read_db $build/scan.odb
read_sdc constraints/ceiba_spm/flow.sdc
source $platform/setRC.tcl
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SPINE GEOMETRY
# The spine is the gap between the two rows of partitions.
set north_bottom {}
set south_top {}
set bank_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend bank_boxes [list [$box xMin] [$box xMax]]
  if {[$inst getOrient] eq "R0"} {
    lappend north_bottom [$box yMin]
  } else {
    lappend south_top [$box yMax]
  }
}
set spine_bottom [tcl::mathfunc::max {*}$south_top]
set spine_top [tcl::mathfunc::min {*}$north_bottom]
set die [$block getDieArea]
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
set bank_width [expr {[lindex $bank_boxes 0 1] - [lindex $bank_boxes 0 0]}]

# DATA-FLOW REGIONS
# The registers of each unit are held to its part of the spine. The link unit
# takes the west end and the local port the east end. The crossbar stages,
# home agent, clock root and register block share the centre, from where no
# partition is more than half the spine away.
proc confine {name patterns x_min x_max y_min y_max} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region $x_min $y_min $x_max $y_max
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  puts "region $name: $count instances"
}

set west_edge [tcl::mathfunc::min {*}[lmap box $bank_boxes {lindex $box 0}]]
set east_edge [tcl::mathfunc::max {*}[lmap box $bank_boxes {lindex $box 1}]]
set half_centre [expr {int(60 * $dbu)}]
confine west {u_link_unit.*} [$die xMin] [expr {$west_edge + $bank_width}] $spine_bottom $spine_top
confine east {u_local_port.*} [expr {$east_edge - $bank_width}] [$die xMax] $spine_bottom $spine_top
confine centre {u_local_xq.* u_remote_xq.* u_local_xr.* u_remote_xr.* u_home_agent.* u_clock_root.* u_regs.*} \
  [expr {$centre - $half_centre}] [expr {$centre + $half_centre}] $spine_bottom $spine_top

# PORT BUFFERS
# Synthesis buffers are dropped and rebuilt by repair once cells have places.
remove_buffers
buffer_ports -inputs -outputs

# GLOBAL PLACEMENT
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_placement -timing_driven -density 0.6 -pad_left 1 -pad_right 1

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design
foreach {master pin} {TIEHIx1_ASAP7_75t_R H TIELOx1_ASAP7_75t_R L} {
  if {[llength [get_cells -quiet -filter "ref_name == $master" *]]} {
    repair_tie_fanout -separation 1 [lindex [get_lib_pins */$master/$pin] 0]
  }
}
detailed_placement

# SETUP REPAIR
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
file mkdir $build/reports
report_stage_timing $build/reports/place.rpt
report_long_paths $build/reports/place_paths.rpt 40

write_db $build/placed.odb
