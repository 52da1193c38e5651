source [file join [file dirname [info script]] stage.tcl]

set level $::env(LEVEL)
set database [level_database $level]
read_db $database

# CELL COUNTS
# Macros and physical-only cells (taps, fill, decap) are left out. repair_timing -hold names its
# buffers hold<N>, after the module path of the load they serve (u_local_queue/hold12).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set slvt 0
set area 0.0
set hold_cells 0
set hold_area 0.0
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}
      || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
    lappend unknown $name
    continue
  }
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr cells
  set area [expr {$area + $cell_area}]
  if {$flavour eq "SL"} {
    incr slvt
  }
  if {[regexp {(^|/)hold\d+$} [$inst getName]]} {
    incr hold_cells
    set hold_area [expr {$hold_area + $cell_area}]
  }
}

# A master outside the kit's naming would be counted in no flavour, so it stops the check.
if {[llength $unknown]} {
  error "[llength $unknown] cells of unknown flavour, first [lindex $unknown 0]"
}
if {$cells == 0} {
  error "$database holds no standard cells"
}

# VERDICT
set slvt_pct [expr {100.0 * $slvt / $cells}]
set hold_pct [expr {100.0 * $hold_area / $area}]
set slvt_ok [expr {$slvt_pct <= 25.0}]
set hold_ok [expr {$hold_pct < 10.0}]
set lines [list \
  "level $level, database $database ([stage_name $database])" \
  [format "standard cells %d, area %.1f um2" $cells $area] \
  [format "SLVT %d cells, %.2f%% (at most 25%%) %s" $slvt $slvt_pct [expr {$slvt_ok ? "PASS" : "FAIL"}]] \
  [format "hold buffers %d, %.1f um2, %.2f%% of area (under 10%%) %s" $hold_cells $hold_area $hold_pct \
     [expr {$hold_ok ? "PASS" : "FAIL"}]]]
if {$hold_cells == 0 && [stage_name $database] in {placed}} {
  lappend lines "note: no hold repair before the clock tree, so the hold share is not yet meaningful"
}
write_result $::env(RESULT) $lines [expr {$slvt_ok && $hold_ok}]
