source [file join [file dirname [info script]] .. common session.tcl]
open_stage $::env(STAGE_INPUT) $::env(FLOW_SDC)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# CORE SIZE
# Flops are counted at the size of their scan replacement, since scan is inserted after the
# core has been sized.
set cell_area 0.0
set macro_area 0.0
set data_rams {}
set check_rams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    switch [$master getName] {
      fakeram_256x64 { lappend data_rams $inst }
      fakeram7_256x32 { lappend check_rams $inst }
      default { error "unexpected macro [$inst getName] ([$master getName])" }
    }
    continue
  }
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
    set scan [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set area [expr {[um [$scan getWidth]] * [um [$scan getHeight]]}]
  }
  set cell_area [expr {$cell_area + $area}]
}
if {[llength $data_rams] != 4 || [llength $check_rams] != 1} {
  error "expected four fakeram_256x64 and one fakeram7_256x32, found [llength $data_rams] and [llength $check_rams]"
}
set by_name {}
foreach inst $data_rams {
  dict set by_name [$inst getName] $inst
}
set data_rams {}
foreach name [lsort -dictionary [dict keys $by_name]] {
  lappend data_rams [dict get $by_name $name]
}
set check_ram [lindex $check_rams 0]

set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set aspect $::env(CORE_ASPECT_RATIO)
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_width [snap_down [expr {sqrt($core_area / $aspect)}] 0.432]
set core_height [expr {ceil($core_width * $aspect / 0.54) * 0.54}]

# Four rows of margin keep the pins clear of the rails and the taps.
set margin 1.08
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# SRAMS
# West to east along the north edge: data0 (FN) and data1 (N) face channel A, the check SRAM (N)
# faces channel C, data2 (FN) and data3 (N) face channel B. Check and data2 stand back to back.
# Channel C holds the pins of one narrow SRAM, so it gets 0.6 of the width of A and B.
set data_width [um [[[lindex $data_rams 0] getMaster] getWidth]]
set data_height [um [[[lindex $data_rams 0] getMaster] getHeight]]
set check_width [um [[$check_ram getMaster] getWidth]]
set spare [expr {$core_width - 4 * $data_width - $check_width}]
set channel [snap_down [expr {$spare / 2.6}] 0.054]
set channel_c [expr {$spare - 2 * $channel}]
if {$channel_c < 8.0} {
  error "core width $core_width um leaves channels of $channel and $channel_c um"
}

# SRAM pins sit on M4 at 0.060 + 0.288k from the macro's origin, so the origin is kept on the
# 0.048 M4 track pitch.
set core_left $margin
set core_top [expr {$margin + $core_height}]
set ram_y [snap_down [expr {$core_top - $data_height}] 0.048]
set x $core_left
foreach {inst width orient gap} [list \
    [lindex $data_rams 0] $data_width MY $channel \
    [lindex $data_rams 1] $data_width R0 $channel_c \
    $check_ram $check_width R0 0 \
    [lindex $data_rams 2] $data_width MY $channel \
    [lindex $data_rams 3] $data_width R0 0] {
  place_macro -macro_name [$inst getName] -location [list $x $ram_y] -orientation $orient
  $inst setPlacementStatus FIRM
  set x [expr {$x + $width + $gap}]
}

# TAPS AND KEEP-OUTS
# tapcell cuts the rows 2 um around each SRAM, which leaves room for pin access and for the hold
# buffers that the SRAM inputs need.
set halo 2.0
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo -halo_width_y $halo

# PINS
# Every signal pin is on the south edge, alternately on M3 and M5. The data pins of word w lie in
# byte order under the half of the edge nearest SRAM w, and the control, home and test pins under
# channel C.
proc word_of {name} {
  if {[regexp {^(local|remote)_(req_wdata|rsp_rdata)\[(\d+)\]$} $name -> port bus bit]} {
    return [list [expr {$bit / 64}] [expr {($bit % 64) / 8}] [expr {$bit % 8}] $bus $port]
  }
  if {[regexp {^(local|remote)_req_be\[(\d+)\]$} $name -> port bit]} {
    return [list [expr {$bit / 8}] [expr {$bit % 8}] 8 req_be $port]
  }
  return {}
}

set words {{} {} {} {}}
set control {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set slot [word_of $name]
  if {$slot eq ""} {
    lappend control $name
    continue
  }
  lassign $slot word byte bit bus port
  set rank [lsearch {req_wdata rsp_rdata req_be} $bus]
  set key [format "%d %02d %d %d" $byte $bit $rank [expr {$port eq "remote"}]]
  lset words $word [linsert [lindex $words $word] end [list $key $name]]
}

proc control_rank {name} {
  set order {
    {^local_req_} {^local_rsp_} {^home_.*(drain|inject_valid|inject_word|inject_mask)}
    {^rst_n$} {^clk$} {^test_mode$} {^scan_en$} {^scan_in} {^scan_out} {^home_}
    {^remote_rsp_} {^remote_req_}
  }
  set rank 0
  foreach pattern $order {
    if {[regexp $pattern $name]} {
      return $rank
    }
    incr rank
  }
  return $rank
}

set ordered {}
foreach word {0 1} {
  foreach entry [lsort -index 0 [lindex $words $word]] {
    lappend ordered [lindex $entry 1]
  }
}
set ranked {}
foreach name $control {
  lappend ranked [list [control_rank $name] $name]
}
foreach entry [lsort -index 0 -integer [lsort -index 1 -dictionary $ranked]] {
  lappend ordered [lindex $entry 1]
}
foreach word {2 3} {
  foreach entry [lsort -index 0 [lindex $words $word]] {
    lappend ordered [lindex $entry 1]
  }
}

set layers {M3 M5}
set pitches {0.036 0.048}
set offsets {0.009 0.012}
set widths {0.018 0.024}
set pin_length 0.144
suppress_message PPL 70
set slot [expr {$core_width / [llength $ordered]}]
set index 0
foreach name $ordered {
  set which [expr {$index % 2}]
  set pitch [lindex $pitches $which]
  set offset [lindex $offsets $which]
  set x [expr {$core_left + ($index + 0.5) * $slot}]
  set x [expr {round(($x - $offset) / $pitch) * $pitch + $offset}]
  place_pin -pin_name $name -layer [lindex $layers $which] -location [list $x 0] \
    -pin_size [list [lindex $widths $which] $pin_length] -force_to_die_boundary
  incr index
}

# REPORT
set report [open $::env(REPORT_DIR)/floorplan.rpt w]
puts $report [format "die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]
puts $report [format "standard cells %.1f um2 (flops at scan size), SRAMs %.1f um2, utilization %.1f%%" \
  $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $report [format "channels A and B %.3f um, channel C %.3f um, keep-out %.1f um" $channel $channel_c $halo]
foreach inst [concat $data_rams [list $check_ram]] {
  set box [$inst getBBox]
  puts $report [format "%-40s %-6s %8.3f %8.3f" [$inst getName] [$inst getOrient] [um [$box xMin]] [um [$box yMin]]]
}
puts $report [format "%d pins on the south edge, %.3f um apart" [llength $ordered] $slot]
close $report

save_stage $::env(STAGE_OUTPUT)
