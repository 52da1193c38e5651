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
  set_wire_rc -clock -layer M6
  set_propagated_clock [all_clocks]
  estimate_parasitics -$parasitics
  set ::clock_tree_built 1
  read_checked_sdc $top_sdc
}

# REGISTER CLOCK SPREAD
# The clock arrival at the clock pins of the top's registers and latches of one clock, at one
# corner, in ps: 1st percentile, median, 95th percentile and max, and the register count.
proc register_clock_spread {clock corner} {
  sta::find_timing_cmd 0
  set arrivals {}
  foreach pin [get_pins */CLK] {
    set cell [get_cells -of_objects $pin]
    if {![regexp {^(SDFH|DLL)} [get_property $cell ref_name]]} continue
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $found $clock]} continue
    lappend arrivals [expr {[dict get $found $clock $corner] * 1e12}]
  }
  set count [llength $arrivals]
  if {!$count} {
    error "no register of $clock found"
  }
  set arrivals [lsort -real $arrivals]
  return [list [lindex $arrivals [expr {int(0.01 * ($count - 1))}]] [lindex $arrivals [expr {($count - 1) / 2}]] \
    [lindex $arrivals [expr {int(0.95 * ($count - 1))}]] [lindex $arrivals end] $count]
}

proc report_register_clock_spread {handle} {
  foreach clock {clk_core clk_link clk_ahb} {
    foreach corner {slow fast} {
      lassign [register_clock_spread $clock $corner] first median high last count
      puts $handle [format "%-8s %-4s registers %5d: 1st percentile %.1f ps, median %.1f ps, 95th %.1f ps, max %.1f ps" \
        $clock $corner $count $first $median $high $last]
    }
  }
}
