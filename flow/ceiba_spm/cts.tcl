source flow/ceiba_spm/stage.tcl
open_top $build/placed.odb
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um. The trees are routed on M4 to M7 and mostly
# on M5, which has 19 ohm/um.
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7

proc driver_of {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return NULL
}

proc pin_centre {pin} {
  set box [$pin getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# BANK TRUNKS
# Each partition's trunk runs from its test mux at the clock root to its root gate, which is
# placed beside the partition's clock pin. With the gates at the clock root, a gate was clocked
# about 600 ps ahead of the registers that form its enable, and the enables missed by 583 ps
# after the tree. Each trunk gets the same number of BUFx12f at equal wire length, that of the
# longest trunk. A shorter trunk runs on along the spine past its partition and comes back,
# turning at one of its buffers so that no segment is cut short. Each root gate also clocks the
# seven scan entry latches of its partition, which get no tree, so every trunk ends on the same
# load.
set trunk_buffer [$db findMaster BUFx12f_ASAP7_75t_R]
set trunk_gate [$db findMaster ICGx3_ASAP7_75t_R]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend banks $inst
  }
}
set banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $banks]

set gates {}
set root_x 0
set root_y 0
foreach bank $banks {
  set gate [[driver_of [[$bank findITerm clk] getNet]] getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} {
    error "[$bank getName]/clk is driven by [$gate getName], not by a root gate"
  }
  lappend gates $gate
  lassign [$gate getLocation] x y
  incr root_x $x
  incr root_y $y
}
set root_x [expr {$root_x / [llength $gates]}]
set root_y [expr {$root_y / [llength $gates]}]

# The mux cells that drive the root gates are moved to the clock root, where the trunks start.
# They are found before the trunks are built: found after, as until top-14, the drivers were
# the trunks' last buffers, which were moved to the root instead, so that each trunk's last
# segment ran from the root back to its partition (about 300 um, which repair then buffered).
set clock_muxes {}
foreach gate $gates {
  set source [[driver_of [[$gate findITerm CLK] getNet]] getInst]
  if {[string match clock_trunk* [$source getName]] || [string match ICG* [[$source getMaster] getName]]} {
    error "root gate [$gate getName] is driven by [$source getName], not by a clock mux"
  }
  $source setLocation $root_x $root_y
  $source setPlacementStatus PLACED
  lappend clock_muxes $source
}

set longest 0
foreach bank $banks {
  lassign [pin_centre [$bank findITerm clk]] x y
  set longest [expr {max($longest, abs($x - $root_x) + abs($y - $root_y))}]
}
set segment_target [expr {70 * $dbu}]
set trunk_buffers [expr {max(1, int(ceil(double($longest) / $segment_target)) - 1)}]
set segments [expr {$trunk_buffers + 1}]
puts [format "trunks: root at (%.2f, %.2f) um, longest %.1f um, %d buffers each" \
  [expr {double($root_x) / $dbu}] [expr {double($root_y) / $dbu}] [expr {double($longest) / $dbu}] $trunk_buffers]

# Points at equal steps along a straight run.
proc run_points {from_x from_y to_x to_y steps} {
  set points {}
  for {set k 1} {$k <= $steps} {incr k} {
    lappend points [list [expr {$from_x + ($to_x - $from_x) * $k / $steps}] \
      [expr {$from_y + ($to_y - $from_y) * $k / $steps}]]
  }
  return $points
}

set trunk_report {}
foreach bank $banks gate $gates {
  set index [string map {u_bank ""} [$bank getName]]
  set pin [$bank findITerm clk]
  lassign [pin_centre $pin] pin_x pin_y
  set across [expr {abs($pin_x - $root_x)}]
  set up [expr {abs($pin_y - $root_y)}]
  set detour [expr {($longest - $across - $up) / 2}]
  set direction [expr {$pin_x >= $root_x ? 1 : -1}]
  set turn_x [expr {$pin_x + $direction * $detour}]

  # The path runs out along the spine to turn_x, back to the pin's x, and up or down to the
  # pin. Without a detour it is a plain L.
  if {$detour < $dbu} {
    set outward [expr {$across + $up}]
    set points {}
    foreach point [run_points 0 0 $outward 0 $segments] {
      set distance [lindex $point 0]
      if {$distance <= $across} {
        lappend points [list [expr {$root_x + $direction * $distance}] $root_y]
      } else {
        set rise [expr {$pin_y > $root_y ? 1 : -1}]
        lappend points [list $pin_x [expr {$root_y + $rise * ($distance - $across)}]]
      }
    }
  } else {
    set outward [expr {$across + $detour}]
    set back [expr {$detour + $up}]
    set out_steps [expr {max(1, min($trunk_buffers, round(double($segments) * $outward / $longest)))}]
    set back_steps [expr {$segments - $out_steps}]
    set points [run_points $root_x $root_y $turn_x $root_y $out_steps]
    set back_points {}
    foreach point [run_points 0 0 $back 0 $back_steps] {
      set distance [lindex $point 0]
      if {$distance <= $detour} {
        lappend back_points [list [expr {$turn_x - $direction * $distance}] $root_y]
      } else {
        set rise [expr {$pin_y > $root_y ? 1 : -1}]
        lappend back_points [list $pin_x [expr {$root_y + $rise * ($distance - $detour)}]]
      }
    }
    set points [concat $points $back_points]
  }
  # The last point is the pin itself.
  set points [lrange $points 0 end-1]

  $gate swapMaster $trunk_gate
  set gate_clock [$gate findITerm CLK]
  set net [$gate_clock getNet]
  $gate_clock disconnect
  set length 0
  set previous [list $root_x $root_y]
  set k 0
  foreach point $points {
    set buffer [odb::dbInst_create $block $trunk_buffer "clock_trunk${index}_$k"]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "clock_trunk${index}_$k"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    lassign $point x y
    $buffer setLocation [expr {$x - [[$buffer getMaster] getWidth] / 2}] $y
    $buffer setPlacementStatus PLACED
    incr length [expr {abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
    set previous $point
    incr k
  }
  $gate_clock connect $net
  set side [expr {$pin_y > $root_y ? -1 : 1}]
  $gate setLocation [expr {$pin_x - [[$gate getMaster] getWidth] / 2}] [expr {$pin_y + $side * 2 * $dbu}]
  $gate setPlacementStatus PLACED
  incr length [expr {abs($pin_x - [lindex $previous 0]) + abs($pin_y - [lindex $previous 1])}]
  lappend trunk_report [format "%-8s pin (%.2f, %.2f) um, direct %.1f um, trunk %.1f um" [$bank getName] \
    [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}] \
    [expr {double($across + $up) / $dbu}] [expr {double($length) / $dbu}]]
}
puts [join $trunk_report "\n"]

# GATE GROUPS
# As in the partition, every clock gate is copied once for every 16 registers or so, by
# halving its registers along the longer side of their box, and each copy drives its group
# from beside it. Ungated registers and lockup latches get a buffer for each group in the same
# way, so every register sits one cell below the tree that is built on the root net alone.
# A group is also halved while its box is more than 20 um across (half perimeter): a gate copy
# alone drove 16 registers spread over up to 147 um in top-11, and 3,240 register clock pins
# there had more than 60 ps of slew at TT.
set group_size 16
set ::group_span [expr {20 * $dbu}]

proc split_group {pins size} {
  if {[llength $pins] <= 1} {
    return [list $pins]
  }
  set located {}
  foreach pin $pins {
    lassign [$pin getAvgXY] found x y
    lappend located [list $x $y $pin]
  }
  set xs [lmap entry $located {lindex $entry 0}]
  set ys [lmap entry $located {lindex $entry 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $pins] <= $size && $width + $height <= $::group_span} {
    return [list $pins]
  }
  set located [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $located]
  set half [expr {[llength $located] / 2}]
  set pins [lmap entry $located {lindex $entry 2}]
  return [concat [split_group [lrange $pins 0 [expr {$half - 1}]] $size] \
    [split_group [lrange $pins $half end] $size]]
}

proc centre_of {pins} {
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    lassign [$pin getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]
}

proc split_driver {block driver input_pins output_pin size} {
  set master [$driver getMaster]
  set net [[$driver findITerm $output_pin] getNet]
  set sinks {}
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} {
      lappend sinks $pin
    }
  }
  set module [$driver getModule]
  set index 0
  foreach group [split_group $sinks $size] {
    set copy $driver
    if {$index > 0} {
      set copy [odb::dbInst_create $block $master "[$driver getName]_copy$index"]
      if {$module ne "NULL" && $module ne [$block getTopModule]} {
        $module addInst $copy
      }
      foreach pin $input_pins {
        [$copy findITerm $pin] connect [[$driver findITerm $pin] getNet]
      }
      set group_net [odb::dbNet_create $block "[$net getName]_copy$index"]
      [$copy findITerm $output_pin] connect $group_net
      foreach pin $group {
        $pin disconnect
        $pin connect $group_net
      }
    }
    lassign [centre_of $group] x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr index
  }
  return [expr {$index - 1}]
}

# The root nets are the clock root's three mux outputs that reach registers. Each domain's
# registers are moved to a net of their own behind a root buffer, on which the tree is built:
# the core root net also drives the root gates of u_bank0 and u_bank7, and every domain gets
# its balance pads ahead of that buffer.
set gate_master [$db findMaster ICGx3_ASAP7_75t_R]
set group_master [$db findMaster BUFx4_ASAP7_75t_R]
set root_master [$db findMaster BUFx12f_ASAP7_75t_R]
proc is_sink {inst} {
  return [regexp {^(SDFH|DLL|ICG)} [[$inst getMaster] getName]]
}

# The root net of a domain is the one net behind its clock port, past the clock root's mux
# cells, that reaches registers or gates other than the root gates.
proc root_net_of {port gates} {
  set block [ord::get_db_block]
  set nets [list [[$block findBTerm $port] getNet]]
  set found {}
  for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} continue
        set inst [$pin getInst]
        if {[is_sink $inst]} {
          if {$inst ni $gates && $net ni $found} {
            lappend found $net
          }
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  if {[llength $found] != 1} {
    error "$port reaches registers on [llength $found] nets: [lmap net $found {$net getName}]"
  }
  return [lindex $found 0]
}

set tree_nets {}
set register_roots {}
set root_muxes {}
foreach port {clk_core clk_link clk_ahb} {
  set root_net [root_net_of $port $gates]
  set gated {}
  set ungated {}
  set others {}
  foreach pin [$root_net getITerms] {
    if {![$pin isInputSignal]} continue
    set inst [$pin getInst]
    set master [[$inst getMaster] getName]
    if {$inst in $gates || [string match clock_trunk* [$inst getName]]} {
      continue
    } elseif {[string match ICG* $master]} {
      lappend gated $inst
    } elseif {[regexp {^(SDFH|DLL)} $master]} {
      lappend ungated $pin
    } else {
      lappend others "[$inst getName] ($master)"
    }
  }
  if {[llength $others]} {
    error "$port root net drives cells that are neither registers nor gates: [join $others {, }]"
  }

  set register_root [odb::dbInst_create $block $root_master ${port}_register_root]
  set tree_net [odb::dbNet_create $block ${port}_registers]
  $tree_net setSigType CLOCK
  [$register_root findITerm A] connect $root_net
  [$register_root findITerm Y] connect $tree_net
  lassign [[driver_of $root_net] getAvgXY] found x y
  $register_root setLocation $x $y
  $register_root setPlacementStatus PLACED
  dict set register_roots $port $register_root
  dict set root_muxes $port [[driver_of $root_net] getInst]
  foreach gate $gated {
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect $tree_net
  }
  foreach pin $ungated {
    $pin disconnect
    $pin connect $tree_net
  }

  set copies 0
  foreach gate $gated {
    $gate swapMaster $gate_master
    incr copies [split_driver $block $gate {CLK ENA SE} GCLK $group_size]
  }
  set buffers 0
  if {[llength $ungated]} {
    set group_buffer [odb::dbInst_create $block $group_master ${port}_group_buffer]
    set group_net [odb::dbNet_create $block ${port}_group]
    [$group_buffer findITerm A] connect $tree_net
    [$group_buffer findITerm Y] connect $group_net
    foreach pin $ungated {
      $pin disconnect
      $pin connect $group_net
    }
    set buffers [expr {1 + [split_driver $block $group_buffer A Y $group_size]}]
  }
  puts "$port: [llength $gated] clock gates, $copies copies added, [llength $ungated] ungated sinks in $buffers groups"
  lappend tree_nets [$tree_net getName]
}

# MUX BUFFERS
# The clock root's muxes are small AO21 cells that synthesis maps the test clock selection to.
# Each drives its trunks' first buffers, about 44 um out, and the core mux also the register
# root. On the routed top of 1ece357 the core mux drove 42 fF with a slew of 671 ps and a delay
# of 286 ps at SS (flat timing, top-14). A BUFx12f beside each mux now drives those loads.
set mux_buffers 0
foreach mux [lsort -unique [concat $clock_muxes [dict values $root_muxes]]] {
  set output NULL
  foreach pin [$mux getITerms] {
    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
      set output $pin
    }
  }
  if {$output eq "NULL"} {
    error "clock mux [$mux getName] drives no net"
  }
  set mux_net [$output getNet]
  set loads {}
  foreach pin [$mux_net getITerms] {
    if {[$pin isInputSignal]} {
      lappend loads $pin
    }
  }
  set buffer [odb::dbInst_create $block $root_master clock_mux_buffer$mux_buffers]
  set buffer_net [odb::dbNet_create $block clock_mux_net$mux_buffers]
  $buffer_net setSigType CLOCK
  foreach pin $loads {
    $pin disconnect
    $pin connect $buffer_net
  }
  [$buffer findITerm A] connect $mux_net
  [$buffer findITerm Y] connect $buffer_net
  lassign [$mux getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr mux_buffers
}
puts "clock root: $mux_buffers mux buffers"

# PORT BUFFERS
# A clock port whose net meets a logic cell gets a BUFx12f at its pin that drives all of the
# net's loads. Sign-off's port_buffers check failed on clk_core in top-14, whose net reached
# the core mux and an AND gate directly; the other clock ports had repair buffers already.
set port_buffers 0
foreach port {clk_core clk_link clk_ahb scan_clk0 scan_clk1 scan_clk2 scan_clk3} {
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  set loads {}
  set logic 0
  foreach pin [$port_net getITerms] {
    if {[$pin isInputSignal]} {
      lappend loads $pin
      if {![string match BUF* [[[$pin getInst] getMaster] getName]]} {
        set logic 1
      }
    }
  }
  if {!$logic} continue
  set buffer [odb::dbInst_create $block $root_master clock_port_buffer_$port]
  set buffer_net [odb::dbNet_create $block clock_port_net_$port]
  $buffer_net setSigType CLOCK
  foreach pin $loads {
    $pin disconnect
    $pin connect $buffer_net
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $buffer_net
  set box [$bterm getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  incr port_buffers
}
puts "clock ports: $port_buffers port buffers"
global_connect
detailed_placement -max_displacement {150 60}

# TREES
# Only the root nets get a tree. The group nets are driven by their gate or buffer alone, and
# the trunks are left as built above.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R -buf_list {BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
  -sink_clustering_enable -repair_clock_nets -clk_nets $tree_nets
detailed_placement -max_displacement {150 60}

# ELECTRICAL REPAIR
# The gate copies share their enable nets, which need buffering now, ahead of the balance.
estimate_parasitics -placement
repair_design
detailed_placement -max_displacement {150 60}

# BALANCE
# A partition's registers are clocked at the arrival on its clock pin plus its own insertion
# delay: the mean clock arrival of its registers after the pin, which its views stage writes
# beside each model, measured at the pin slew that the top gives. All balancing is done at the
# slow corner, midway between early and late, as the port budgets take arrivals.
proc bank_insertion {file} {
  set handle [open $file]
  set text [string trim [read $handle]]
  close $handle
  if {![string is double -strict $text] || $text <= 0} {
    error "$file holds no insertion delay: '$text'"
  }
  return [expr {$text * 1e-12}]
}

set insertion [bank_insertion $bank_views/spm_bank_slow.insertion]
puts [format "partition insertion at slow %.1f ps" [expr {$insertion * 1e12}]]

proc pin_arrival {name {clock clk_core}} {
  set vertex [lindex [[get_pins $name] vertices] 0]
  return [dict get [::clock_arrival::at_vertex $vertex rise] $clock slow]
}

# New pads are legalized before each measure: stacked at one point they read up to 100 ps
# apart from where the legalizer then puts them.
proc update_arrivals {} {
  detailed_placement -max_displacement {150 60}
  estimate_parasitics -placement
  sta::find_timing_cmd 0
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc register_mean {clock} {
  update_arrivals
  return [expr {[mean_clock_arrival $clock slow] * 1e-12}]
}

proc trunk_arrivals {} {
  global banks
  update_arrivals
  return [lmap bank $banks {pin_arrival [$bank getName]/clk}]
}

# A pad is a BUFx4 placed beside the pin that it drives: the clock pin of a root gate, which
# delays the gate and its whole trunk, or the input of a register root. Each timing update
# after an edit takes about half a minute, so a chain gets two pads one at a time, and the
# second pad's delay sets how many more are needed. The first pad changes its driver's load and
# is not a fair measure.
set pads 0
proc add_pad {load} {
  global block pads
  set pin [get_pins $load]
  set inst [$block findInst [string range $load 0 [expr {[string last / $load] - 1}]]]
  lassign [$inst getLocation] x y
  set dbu [$block getDefUnits]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_full_name [get_nets -of_objects $pin]] \
    -load_pins $pin -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name clock_pad$pads -net_name clock_pad_net$pads
  incr pads
}

# Pads every load in loads alike until the arrival at probe (of clock) has grown by needed.
proc pad_loads {loads probe clock needed} {
  set tolerance 7.5e-12
  update_arrivals
  set start [pin_arrival $probe $clock]
  set now $start
  set count 0
  while {$count < 2 && $needed - ($now - $start) > $tolerance} {
    foreach load $loads {
      add_pad $load
    }
    incr count
    update_arrivals
    set before $now
    set now [pin_arrival $probe $clock]
  }
  if {$count == 2 && $now > $before} {
    set more [expr {max(0, min(24, round(($needed - ($now - $start)) / ($now - $before))))}]
    for {set k 0} {$k < $more} {incr k} {
      foreach load $loads {
        add_pad $load
      }
    }
    incr count $more
  }
  return $count
}

set_propagated_clock [all_clocks]
set trunk_gates [lmap gate $gates {$gate getName}]

# The clock root's muxes put one cell more ahead of the root gates of u_bank1 to u_bank6 than
# ahead of those of u_bank0 and u_bank7, since synthesis shares the core mux with the top. In
# each round, every trunk that is still early against the latest trunk as first measured gets
# one pad ahead of its gate. Gates on one mux output load each other, and the legalizer moves
# cells by a few um in each round, so a pad's delay is not taken as known.
set tolerance 10e-12
set trunk_pads 0
set arrivals [trunk_arrivals]
set target [tcl::mathfunc::max {*}$arrivals]
for {set round 0} {$round < 8} {incr round} {
  set padded 0
  foreach gate $trunk_gates arrival $arrivals {
    if {$target - $arrival > $tolerance} {
      add_pad $gate/CLK
      incr padded
    }
  }
  if {!$padded} break
  incr trunk_pads $padded
  set arrivals [trunk_arrivals]
}
puts [format "trunks: %d pads, pin arrivals %s ps" $trunk_pads \
  [join [lmap arrival $arrivals {format %.1f [expr {$arrival * 1e12}]}] " "]]

# The top's core registers are then balanced to the partitions' registers, by pads ahead of
# the core register root, or ahead of every root gate alike.
# The pads' delay is estimated from two of them, and a gap of 427 ps was left 222 ps short on
# that estimate (top-10), so the gap is measured again after each chain, up to three times.
set core_root [dict get $register_roots clk_core]
set core_pads 0
for {set round 0} {$round < 3} {incr round} {
  set gap [expr {[mean [trunk_arrivals]] + $insertion - [register_mean clk_core]}]
  puts [format "balance: core registers %.1f ps from the partitions' registers" [expr {-$gap * 1e12}]]
  if {abs($gap) <= 15e-12} {
    break
  }
  if {$gap > 0} {
    incr core_pads [pad_loads [list [$core_root getName]/A] [$core_root getName]/A clk_core $gap]
  } else {
    incr core_pads [pad_loads [lmap gate $trunk_gates {format %s/CLK $gate}] u_bank0/clk clk_core [expr {-$gap}]]
  }
}

# In the test modes every top domain runs on scan_clk0 and their crossings are timed, so the
# link and AHB registers are balanced to the core registers too.
set core_mean [register_mean clk_core]
set domain_pads {}
foreach port {clk_link clk_ahb} {
  set root [dict get $register_roots $port]
  set needed [expr {$core_mean - [register_mean $port]}]
  dict set domain_pads $port [pad_loads [list [$root getName]/A] [$root getName]/A $port $needed]
}
detailed_placement -max_displacement {150 60}
check_placement -verbose
global_connect
check_supplies $block

# The trunks, register roots, pads and the clock root's muxes are fixed from here on, so that
# repair leaves the balance as it is. The root gates stay free, since their enables need repair,
# and a fixed cell's pins can't be moved to a new net.
set fixed {}
foreach inst [$block getInsts] {
  if {[regexp {^(clock_pad|clock_trunk|clock_mux_buffer|clock_port_buffer|clk_(core|link|ahb)_register_root)} [$inst getName]]} {
    lappend fixed $inst
  }
}
foreach inst [concat $clock_muxes [dict values $root_muxes]] {
  lappend fixed $inst
}
foreach inst [lsort -unique $fixed] {
  $inst setDoNotTouch 1
}

# REPORTS
time_on_tree placement
file mkdir $build/reports
set handle [open $build/reports/cts_clock.rpt w]
puts $handle [join $trunk_report "\n"]
foreach corner {slow fast} {
  puts $handle [format "%-6s clk_core registers %.1f ps, clk_link %.1f ps, clk_ahb %.1f ps" $corner \
    [mean_clock_arrival clk_core $corner] [mean_clock_arrival clk_link $corner] [mean_clock_arrival clk_ahb $corner]]
  foreach bank $banks {
    set vertex [lindex [[get_pins [$bank getName]/clk] vertices] 0]
    puts $handle [format "%-6s %s/clk %.1f ps" $corner [$bank getName] \
      [expr {[dict get [::clock_arrival::at_vertex $vertex rise] clk_core $corner] * 1e12}]]
  }
}
set pins [mean [lmap bank $banks {pin_arrival [$bank getName]/clk}]]
puts $handle [format "partition insertion at slow %.1f ps, partition registers %.1f ps" [expr {$insertion * 1e12}] \
  [expr {($pins + $insertion) * 1e12}]]
puts $handle "pads: $trunk_pads on the trunks, $core_pads for the core balance, [dict get $domain_pads clk_link] on\
  clk_link, [dict get $domain_pads clk_ahb] on clk_ahb"
close $handle
report_stage_timing $build/reports/cts_tree.rpt
report_clock_skew > $build/reports/cts_tree_skew.rpt

save_stage $build/cts_tree.odb
