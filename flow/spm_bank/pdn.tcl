source [file join [file dirname [info script]] .. common session.tcl]
open_stage $::env(STAGE_INPUT) $::env(FLOW_SDC)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5 and M6, and the block's supply pins on the M6 straps, where
# the top's M7 straps land. Nothing is drawn above M6.
set strap_width 0.12
set strap_spacing 0.072
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# CHANNEL EDGE STRAPS
# The rows stop 2 um short of each SRAM, up to 5.3 um past the last regular M5 strap, and the
# SRAM clock buffers sit at those row ends beside the clock pins. A strap pair is laid across
# every row end that faces an SRAM, 0.2 um inside it, so that no rail is fed from one side only.
# Closer to the keep-out its vias are dropped. Where a regular pair is too close, the edge pair
# moves into the channel, clear of it, or is left out when the regular pair already lies over
# the row ends.
set keep_out 2.0
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set pair_width [expr {2 * $strap_width + $strap_spacing}]
set first_pair [expr {$core_left + 0.3 - $strap_width / 2}]
set clearance 0.1
set edge_gap 0.2
set macro_spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_spans [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
  }
}
set edge_pairs {}
foreach span $macro_spans {
  lassign $span left right
  foreach {row_end side} [list [expr {$left - $keep_out}] -1 [expr {$right + $keep_out}] 1] {
    if {$row_end < $core_left + 1.0 || $row_end > $core_right - 1.0} {
      continue
    }
    # SRAMs that stand back to back leave no rows between them.
    set facing 0
    foreach other $macro_spans {
      if {$row_end > [lindex $other 0] - $keep_out && $row_end < [lindex $other 1] + $keep_out} {
        set facing 1
      }
    }
    if {$facing} {
      continue
    }
    set start [expr {$side > 0 ? $row_end + $edge_gap : $row_end - $edge_gap - $pair_width}]
    set regular [expr {$first_pair + 5.4 * round(($start - $first_pair) / 5.4)}]
    if {abs($start - $regular) < $pair_width + $clearance} {
      if {$side * ($regular - $start) > 0} {
        continue
      }
      set start [expr {$regular + $side * ($pair_width + $clearance)}]
    }
    lappend edge_pairs [format %.3f $start]
  }
}
foreach start [lsort -real -unique $edge_pairs] {
  # The offset is to the centre of the pair's first strap.
  add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch 5.4 \
    -offset [expr {$start + $strap_width / 2 - $core_left}] -number_of_straps 1
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM GRID
# The SRAM supply pins are horizontal M4 bars across the macro, one of each net every 0.768 um.
# Each SRAM gets its own M5 straps at 1.08 um, with a via to every bar that they cross, and they
# join the core's M6 straps above. The offset keeps the last strap inside the bars, which stop
# 0.048 um short of the macro's sides, since a strap over their ends gets no vias (PDN-0110).
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram7_256x32} \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer M5 -width $strap_width -spacing $strap_spacing -pitch 1.08 -offset 0.15
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
check_supplies [ord::get_db_block]

save_stage $::env(STAGE_OUTPUT)
