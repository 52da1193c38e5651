# CELL SHARES
# Standard-cell area without taps and fill, the share of it in hold buffers, and the cell count
# of each threshold flavour. Hold buffers are the cells that repair_timing -hold names hold*.
proc report_cell_shares {file} {
  set dbu [[ord::get_db_block] getDefUnits]
  set area 0.0
  set hold_area 0.0
  set hold_count 0
  set flavours {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      continue
    }
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set area [expr {$area + $cell_area}]
    if {[regexp {(^|/)hold\d+$} [$inst getName]]} {
      set hold_area [expr {$hold_area + $cell_area}]
      incr hold_count
    }
    regexp {_ASAP7_75t_(\w+)$} $name -> flavour
    dict incr flavours $flavour
  }
  set cells [tcl::mathop::+ {*}[dict values $flavours]]
  set handle [open $file w]
  puts $handle [format "cells %d, area %.1f um2" $cells $area]
  puts $handle [format "hold buffers %d, area %.1f um2 (%.2f%% of cell area)" $hold_count $hold_area \
    [expr {100.0 * $hold_area / $area}]]
  foreach flavour [lsort [dict keys $flavours]] {
    set count [dict get $flavours $flavour]
    puts $handle [format "flavour %-3s %6d cells (%.2f%%)" $flavour $count [expr {100.0 * $count / $cells}]]
  }
  close $handle
}
