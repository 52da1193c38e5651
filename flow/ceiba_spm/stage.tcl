set build [expr {[info exists ::env(TOP_BUILD)] ? $::env(TOP_BUILD) : "build/ceiba_spm"}]
source flow/ceiba_spm/libraries.tcl
source flow/common/session.tcl
source flow/common/timing.tcl
source flow/common/cells.tcl

set top_sdc constraints/ceiba_spm/flow.sdc
set top_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

# STAGE SESSION
# Both corners are loaded. From the tree on, the clocks are propagated before the wires are
# estimated, since the estimate leaves out the nets of an ideal clock, and the SDC is read
# again so that the port budgets count from the built tree.
proc open_top {db} {
  global platform top_sdc top_dont_use
  read_db $db
  read_checked_sdc $top_sdc
  source $platform/setRC.tcl
  set_dont_use [get_lib_cells $top_dont_use]
}

proc time_on_tree {parasitics} {
  global top_sdc
  set_wire_rc -clock -layer M5
  set_propagated_clock [all_clocks]
  estimate_parasitics -$parasitics
  set ::clock_tree_built 1
  read_checked_sdc $top_sdc
}
