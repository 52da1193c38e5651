set build [expr {[info exists ::env(TOP_BUILD)] ? $::env(TOP_BUILD) : "build/ceiba_spm"}]
source flow/ceiba_spm/libraries.tcl

# DESIGN
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $bank_views/spm_bank.lef
read_verilog $build/synth.v
link_design ceiba_spm
read_sdc constraints/ceiba_spm/flow.sdc

# PARTITION GRID
# Two rows of four partitions face a spine that carries the crossbar buses.
# Positions snap to 0.432 um in x, a common multiple of the site (0.054) and
# the M3 and M5 pitches (0.036, 0.048), so the partition pins stay on the
# top's tracks, and to the row height (0.27 um) in y.
set bank_master [[ord::get_db] findMaster spm_bank]
set bank_width [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]

set spine 90.0           ;# the buses, and the centre logic beside them
set channel 12.0         ;# between partitions in a row
set edge_margin 5.4      ;# die edge to a partition, north and south
set west_end 20.0        ;# link unit and flit FIFOs
set east_end 12.0        ;# local port

proc snap {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

# The column pitch rounds down, so a channel never exceeds its width.
set column_pitch [expr {floor(($bank_width + $channel) / 0.432 + 1e-6) * 0.432}]
set west_x [snap $west_end 0.432]
set south_y [snap $edge_margin 0.27]
set north_y [snap [expr {$south_y + $bank_height + $spine}] 0.27]
set die_width [snap [expr {$west_x + 3 * $column_pitch + $bank_width + $east_end}] 0.432]
set die_height [snap [expr {$north_y + $bank_height + $edge_margin}] 0.27]
set spine_bottom [expr {$south_y + $bank_height}]
set spine_top $north_y
puts [format "die %.3f x %.3f um, partition %.3f x %.3f um, channel %.3f um, spine %.3f um" \
  $die_width $die_height $bank_width $bank_height [expr {$column_pitch - $bank_width}] [expr {$spine_top - $spine_bottom}]]

# The core keeps 1.08 um (four rows) from the die edge for the pins.
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 1.08 1.08 [expr {$die_width - 1.08}] [expr {$die_height - 1.08}]]
source $platform/openRoad/make_tracks.tcl

# PARTITIONS
# North row u_bank0 to u_bank3 west to east in R0, south row u_bank4 to
# u_bank7 in MX, so both rows turn their pin edge to the spine.
for {set column 0} {$column < 4} {incr column} {
  set x [expr {$west_x + $column * $column_pitch}]
  place_macro -macro_name u_bank$column -location [list $x $north_y] -orientation R0
  place_macro -macro_name u_bank[expr {$column + 4}] -location [list $x $south_y] -orientation MX
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# ROWS AND TAPS
cut_rows -halo_width_x 2.0 -halo_width_y 2.0

# The rows between a partition row and the die edge lead nowhere. Repair and port buffers
# placed there routed straight across a partition, which global route did not lift to M7,
# so those rows are removed.
set block [ord::get_db_block]
set north_edge 0
set south_edge [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set north_edge [expr {max($north_edge, [[$inst getBBox] yMax])}]
    set south_edge [expr {min($south_edge, [[$inst getBBox] yMin])}]
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $north_edge || [$box yMax] <= $south_edge} {
    odb::dbRow_destroy $row
  }
}

# The channels between the partitions of a row lead only to the spine. A net between repair
# buffers in two of them was routed straight across the partition between (top-13), so the
# channels keep no rows either, but for the middle one, whose edge pins need their buffers.
# The middle one keeps rows only for its outer 20 um, beside those pins. With rows up to the
# spine, the south one filled with 1,897 cells of the register block, the AHB slave and the
# response merges, whose nets all leave through its 13.8 um mouth between the partitions'
# blockages, and the mouth overflowed global route (top-15).
set pin_rows [expr {round(20.0 * [$block getDefUnits])}]
set west_bank [[$block getDieArea] xMax]
set east_bank 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set west_bank [expr {min($west_bank, [[$inst getBBox] xMax])}]
    set east_bank [expr {max($east_bank, [[$inst getBBox] xMin])}]
  }
}
set spine_low [expr {$south_edge + round($bank_height * [$block getDefUnits])}]
set spine_high [expr {$north_edge - round($bank_height * [$block getDefUnits])}]
set channel_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set middle [expr {[$box xMax] > round(($west_x + $column_pitch + $bank_width) * [$block getDefUnits]) &&
                     [$box xMin] < round(($west_x + 2 * $column_pitch) * [$block getDefUnits])}]
  set outer [expr {[$box yMax] <= $south_edge + $pin_rows || [$box yMin] >= $north_edge - $pin_rows}]
  if {!($middle && $outer) && [$box xMin] >= $west_bank && [$box xMax] <= $east_bank &&
      ([$box yMin] >= $spine_high || [$box yMax] <= $spine_low)} {
    odb::dbRow_destroy $row
    incr channel_rows
  }
}
puts "floorplan: $channel_rows channel rows removed"
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R

# PINS
# Flit port on the west edge beside the PHY and local port on the east edge,
# both along the spine. AHB-Lite and the functional clocks and resets enter
# the south edge at the middle channel, the test pins the north edge there,
# the shortest ways to the clock root and register block at the centre.
set middle_channel [expr {$west_x + $column_pitch + $bank_width}]-[expr {$west_x + 2 * $column_pitch}]
set_io_pin_constraint -region left:$spine_bottom-$spine_top \
  -pin_names [get_ports {link_* clk_link rst_link_n}]
# The local port's 610 pins are spread evenly over the whole spine edge, request and
# response bits interleaved in declaration and bit order, on M4 and M6 by turns. Left to the
# pin placer with one track between pins, they crowded into 20 um of the edge, and the wires
# from them to the port's registers, which are held level with their pins, fanned out upright
# on M7 and stopped the global route on 559 and then 431 overflowing edges beside them
# (top-24).
set request {}
set response {}
foreach port [get_ports local_*] {
  set name [get_full_name $port]
  if {[string match local_req_* $name] || $name eq "local_rsp_ready"} {
    lappend request $name
  } else {
    lappend response $name
  }
}
set request [lsort -dictionary $request]
set response [lsort -dictionary $response]
set local_pins {}
set total [expr {[llength $request] + [llength $response]}]
set taken_request 0
set taken_response 0
for {set index 0} {$index < $total} {incr index} {
  # Take from each list in proportion to its length.
  if {$taken_response >= [llength $response] ||
      ($taken_request < [llength $request] &&
       $taken_request * [llength $response] <= $taken_response * [llength $request])} {
    lappend local_pins [lindex $request $taken_request]
    incr taken_request
  } else {
    lappend local_pins [lindex $response $taken_response]
    incr taken_response
  }
}
set pin_step [expr {($spine_top - $spine_bottom - 2.0) / $total}]
set pin_sizes {M4 {0.084 0.024} M6 {0.069 0.032}}
set index 0
foreach name $local_pins {
  set layer [expr {$index % 2 ? "M6" : "M4"}]
  set y [expr {$spine_bottom + 1.0 + ($index + 0.5) * $pin_step}]
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set origin [lindex [$grid getGridY] 0]
  set pitch [expr {[lindex [$grid getGridY] 1] - $origin}]
  set units [[ord::get_db_block] getDefUnits]
  set y_dbu [expr {$origin + round((round($y * $units) - $origin) / double($pitch)) * $pitch}]
  place_pin -pin_name $name -layer $layer -pin_size [dict get $pin_sizes $layer] \
    -location [list $die_width [expr {double($y_dbu) / $units}]] -force_to_die_boundary
  incr index
}
puts "local port pins placed: $index, [format %.3f $pin_step] um apart"
set_io_pin_constraint -region bottom:$middle_channel \
  -pin_names [get_ports {ahb_* clk_ahb rst_ahb_n clk_core rst_core_n}]
set_io_pin_constraint -region top:$middle_channel \
  -pin_names [get_ports {test_mode scan_en scan_clk* scan_in* scan_out*}]
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 1 -min_distance_in_tracks

write_db $build/floorplan.odb
