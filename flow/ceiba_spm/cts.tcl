source flow/ceiba_spm/stage.tcl
open_top $build/placed.odb
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um. The trees are routed on M4 to M7 and mostly
# on M5, which has 19 ohm/um.
set_wire_rc -clock -layer M6
set_routing_layers -signal M2-M7 -clock M6-M7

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
# turning at one of its buffers so that no segment is cut short. Each root gate also drives the
# branch to the seven scan entry latches of its partition (below), so every trunk ends on the
# same load.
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
# Until top-19 the platform's tree builder built these trees. Its H-tree over the spine put
# the last level of the core tree in one channel, at x = 335 to 340 um, from where it drove
# leaves at x = 196 to 300 um over plain wire, and the top's registers were clocked from
# 738 ps to 966 ps at SS on the routed top (top-19). Each tree is now built here, on the
# spine's own shape:
# - The sinks (the gate copies and group buffers on the root net) are halved at their median
#   along the longer side of their box, the same number of times on every branch, so that
#   every leaf buffer drives about eight sinks and every path has the same number of levels.
# - A leaf buffer sits at the centre of its sinks. Each buffer above sits on the shortest
#   path between its two children, at the point where the delay down to the leaves on either
#   side is equal on a linear model (below); where no point on that path balances them, the
#   early side gets pads.
# - A wire longer than 60 um gets BUFx12f repeaters at equal steps.
# What the model leaves unequal is trimmed below, on measured arrivals at global route.
# A version with buffers midway between their children read 582.8 to 764.1 ps at the core
# tree's leaves at global route, since a half of sparse sinks hangs on longer wires than a
# half of dense ones.
set tree_master [$db findMaster BUFx12f_ASAP7_75t_R]
set pad_master [$db findMaster BUFx4_ASAP7_75t_R]
set tree_leaf_sinks 8
set ::tree_span [expr {60.0 * $dbu}]
# The model, in ps at SS: each BUFx12f stage takes 19.5 ps and each um of wire 0.42 ps. It is
# fitted to the tree's edges at global route in a first build (18 um in 27 ps, 59 um in
# 44.7 ps), where a 207 um edge with three repeaters took 213 ps; a pad (BUFx4 ahead of a
# BUFx12f) took 32.6 ps.
set ::tree_stage_delay 19.5
set ::tree_wire_delay [expr {0.42 / $dbu}]
set ::tree_pad_delay 32.6
proc edge_repeaters {length} {
  return [expr {max(0, int(ceil(double($length) / $::tree_span)) - 1)}]
}
proc edge_delay {length} {
  return [expr {[edge_repeaters $length] * $::tree_stage_delay + $length * $::tree_wire_delay}]
}
proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
# The point at distance d from a on the path from a to b that runs along x first.
proc point_along {a b d} {
  lassign $a ax ay
  lassign $b bx by
  set dx [expr {abs($bx - $ax)}]
  if {$d <= $dx} {
    return [list [expr {round($ax + ($bx >= $ax ? $d : -$d))}] $ay]
  }
  set d [expr {$d - $dx}]
  return [list $bx [expr {round($ay + ($by >= $ay ? $d : -$d))}]]
}

proc halve_sinks {sinks depth} {
  if {$depth == 0 || [llength $sinks] < 2} {
    return [list leaf $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sinks [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $sinks]
  set half [expr {[llength $sinks] / 2}]
  return [list node [halve_sinks [lrange $sinks 0 [expr {$half - 1}]] [expr {$depth - 1}]] \
    [halve_sinks [lrange $sinks $half end] [expr {$depth - 1}]]]
}

proc new_tree_cell {master name location} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  lassign $location x y
  $inst setLocation [expr {$x - [$master getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  lappend ::tree_cells $inst
  return $inst
}

# Builds the subtree of one half and returns its input pin, its location and its modelled
# delay from that pin down to its sinks.
proc build_subtree {tree prefix} {
  global tree_master
  if {[lindex $tree 0] eq "leaf"} {
    set sinks [lindex $tree 1]
    set sum_x 0
    set sum_y 0
    foreach sink $sinks {
      incr sum_x [lindex $sink 0]
      incr sum_y [lindex $sink 1]
    }
    set location [list [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]]
    set leaf [new_tree_cell $tree_master $prefix $location]
    set net [[$leaf findITerm Y] getNet]
    set far 0
    foreach sink $sinks {
      set pin [lindex $sink 2]
      $pin disconnect
      $pin connect $net
      set far [expr {max($far, [manhattan $location [lrange $sink 0 1]])}]
    }
    lappend ::tree_leaves $leaf
    return [list [$leaf findITerm A] $location [expr {$::tree_stage_delay + $far * $::tree_wire_delay}]]
  }
  lassign [build_subtree [lindex $tree 1] ${prefix}0] pin_a at_a delay_a
  lassign [build_subtree [lindex $tree 2] ${prefix}1] pin_b at_b delay_b
  # The point on the path from a to b where both sides take the same delay. The difference
  # grows with the distance from a, so it is found by halving.
  set distance [manhattan $at_a $at_b]
  set low 0.0
  set high [expr {double($distance)}]
  for {set k 0} {$k < 30} {incr k} {
    set middle [expr {($low + $high) / 2}]
    if {[edge_delay $middle] + $delay_a < [edge_delay [expr {$distance - $middle}]] + $delay_b} {
      set low $middle
    } else {
      set high $middle
    }
  }
  set to_a [expr {round($low)}]
  set to_b [expr {$distance - $to_a}]
  set location [point_along $at_a $at_b $to_a]
  set node [new_tree_cell $tree_master $prefix $location]
  set side_a [expr {[edge_delay $to_a] + $delay_a}]
  set side_b [expr {[edge_delay $to_b] + $delay_b}]
  # Pads on the early side, where the point sits at its child.
  set pads [expr {int(round(abs($side_a - $side_b) / $::tree_pad_delay))}]
  if {$side_a < $side_b} {
    set pin_a [pad_chain $pin_a $at_a $pads ${prefix}0]
    set side_a [expr {$side_a + $pads * $::tree_pad_delay}]
  } else {
    set pin_b [pad_chain $pin_b $at_b $pads ${prefix}1]
    set side_b [expr {$side_b + $pads * $::tree_pad_delay}]
  }
  connect_edge [[$node findITerm Y] getNet] $location $pin_a $at_a $prefix
  connect_edge [[$node findITerm Y] getNet] $location $pin_b $at_b $prefix
  return [list [$node findITerm A] $location [expr {$::tree_stage_delay + max($side_a, $side_b)}]]
}

# Puts pads ahead of pin, at its location, and returns the first pad's input.
proc pad_chain {pin location count prefix} {
  global pad_master
  for {set k 0} {$k < $count} {incr k} {
    set pad [new_tree_cell $pad_master ${prefix}_pad$k $location]
    $pin connect [[$pad findITerm Y] getNet]
    set pin [$pad findITerm A]
    incr ::tree_pads
  }
  return $pin
}

# Connects net, driven at from, to pin at to, through repeaters at equal steps.
proc connect_edge {net from pin to prefix} {
  global tree_master
  set length [manhattan $from $to]
  set repeaters [expr {max(0, int(ceil(double($length) / $::tree_span)) - 1)}]
  for {set k 1} {$k <= $repeaters} {incr k} {
    set point [point_along $from $to [expr {double($length) * $k / ($repeaters + 1)}]]
    set repeater [new_tree_cell $tree_master \
      "${prefix}_to[string range [[$pin getInst] getName] [string length $prefix] end]_r$k" $point]
    [$repeater findITerm A] connect $net
    set net [[$repeater findITerm Y] getNet]
    incr ::tree_repeaters
  }
  $pin connect $net
  set ::tree_longest [expr {max($::tree_longest, double($length) / ($repeaters + 1))}]
}

# The partition's insertion at SS in ps, for the entry latch branches (the balance below reads
# the same file with bank_insertion).
proc bank_insertion_ps {file} {
  set handle [open $file]
  set text [string trim [read $handle]]
  close $handle
  if {![string is double -strict $text] || $text <= 0} {
    error "$file holds no insertion delay: '$text'"
  }
  return $text
}

set ::tree_cells {}
set tree_report {}
set leaf_names {}
foreach tree_net_name $tree_nets {
  set port [string map {_registers ""} $tree_net_name]
  set net [$block findNet $tree_net_name]
  set root [dict get $register_roots $port]
  set sinks {}
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} {
      lassign [$pin getAvgXY] found x y
      lappend sinks [list $x $y $pin]
    }
  }
  set depth [expr {max(0, int(round(log(double([llength $sinks]) / $tree_leaf_sinks) / log(2))))}]
  set ::tree_leaves {}
  set ::tree_repeaters 0
  set ::tree_pads 0
  set ::tree_longest 0
  lassign [build_subtree [halve_sinks $sinks $depth] ${port}_tree] top_pin top_at top_delay
  lassign [[$root findITerm Y] getAvgXY] found x y
  connect_edge $net [list $x $y] $top_pin $top_at ${port}_tree
  dict set leaf_names $port [lmap leaf $::tree_leaves {$leaf getName}]
  lappend tree_report [format "%s: %d sinks, %d levels, %d leaves, %d repeaters, %d pads, longest wire %.1f um,\
    modelled delay %.1f ps below the top" $port [llength $sinks] $depth [llength $::tree_leaves] \
    $::tree_repeaters $::tree_pads [expr {$::tree_longest / $dbu}] $top_delay]
}
puts [join $tree_report "\n"]

# ENTRY LATCH BRANCHES
# Each root gate also clocks the seven scan entry latches of its partition. The placer puts
# them at the spine, where the partitions' scan inputs are, up to 243 um from the gate, and
# until top-20 the gate drove them over that wire alone: on the final top of 712d63e they read
# 683 ps of clock slew at SS and were clocked 252.6 ps ahead of clk_core's port registers
# (sign-off's clocks group), since the partition's registers are clocked a whole partition
# insertion after the gate. Each gate now drives its latches through a branch: BUFx12f
# repeaters to the latches' centre and a BUFx12f leaf there, with pads ahead of the leaf so
# that the branch's modelled delay falls 20 ps short of the partition's insertion at SS. The
# balance below pads it on measured arrivals up to the partition's registers.
set entry_leaves [dict create]
set entry_latches [dict create]
set entry_report {}
set ::tree_leaves {}
set ::tree_repeaters 0
set ::tree_pads 0
set ::tree_longest 0
set entry_target [expr {[bank_insertion_ps $bank_views/spm_bank_slow.insertion] - 20.0}]
foreach bank $banks gate $gates {
  set index [string map {u_bank ""} [$bank getName]]
  set net [[$gate findITerm GCLK] getNet]
  set latches {}
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal] && ![[[$pin getInst] getMaster] isBlock]} {
      lappend latches $pin
    }
  }
  if {![llength $latches]} {
    error "root gate [$gate getName] clocks no entry latch"
  }
  set centre [centre_of $latches]
  lassign [[$gate findITerm GCLK] getAvgXY] found gate_x gate_y
  set length [manhattan [list $gate_x $gate_y] $centre]
  set modelled [expr {[edge_delay $length] + $::tree_stage_delay}]
  set count [expr {max(0, int(floor(($entry_target - $modelled) / $::tree_pad_delay)))}]
  set leaf [new_tree_cell $tree_master clock_entry$index $centre]
  foreach pin $latches {
    $pin disconnect
    $pin connect [[$leaf findITerm Y] getNet]
  }
  set input [pad_chain [$leaf findITerm A] $centre $count clock_entry$index]
  connect_edge $net [list $gate_x $gate_y] $input $centre clock_entry$index
  dict set entry_leaves $index [$leaf getName]
  dict set entry_latches $index [lmap pin $latches {format %s/%s [[$pin getInst] getName] [[$pin getMTerm] getName]}]
  lappend entry_report [format "entry %s: %d latches at (%.1f, %.1f) um, %.1f um from the gate, %d pads,\
    modelled %.1f ps" [$bank getName] [llength $latches] [expr {double([lindex $centre 0]) / $dbu}] \
    [expr {double([lindex $centre 1]) / $dbu}] [expr {double($length) / $dbu}] $count \
    [expr {$modelled + $count * $::tree_pad_delay}]]
}
puts [join $entry_report "\n"]

# The tree's cells are legalized with every other cell held, and the distance each moved is
# reported, since a cell moved far off its point unbalances its tree.
set held {}
set is_tree_cell [dict create]
foreach inst $::tree_cells {
  dict set is_tree_cell [$inst getName] 1
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $is_tree_cell [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
set wanted [dict create]
foreach inst $::tree_cells {
  dict set wanted [$inst getName] [$inst getLocation]
}
detailed_placement -max_displacement {150 60}
foreach inst $held {
  $inst setPlacementStatus PLACED
}
set moved {}
foreach inst $::tree_cells {
  lassign [dict get $wanted [$inst getName]] x0 y0
  lassign [$inst getLocation] x y
  lappend moved [expr {double(abs($x - $x0) + abs($y - $y0)) / $dbu}]
}
set moved [lsort -real $moved]
puts [format "tree cells: %d, moved by legalization: median %.1f um, max %.1f um" [llength $moved] \
  [lindex $moved [expr {[llength $moved] / 2}]] [lindex $moved end]]
lappend tree_report [format "tree cells %d, legalization moved them by median %.1f um, max %.1f um" \
  [llength $moved] [lindex $moved [expr {[llength $moved] / 2}]] [lindex $moved end]]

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
# Arrivals are measured on a global route, with the settings of the global route stage, and
# each change is routed again incrementally. Until top-19 the balance took placement
# estimates, and at global route the trunks then read 40 to 70 ps later than the balance had
# taken, and 60 ps apart from each other (526.4 to 586.2 ps at the partitions' pins), and the
# core tree's leaves 719.5 to 825.9 ps against 668.7 to 737.6 ps.
set_global_routing_layer_adjustment M2 0.40
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.20
set ::balance_route {-allow_congestion -congestion_iterations 10}
proc update_arrivals {} {
  detailed_placement -max_displacement {150 60}
  global_route -end_incremental {*}$::balance_route
  estimate_parasitics -global_routing
  sta::find_timing_cmd 0
  global_route -start_incremental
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
set start [clock seconds]
global_route {*}$::balance_route
puts "global route for the balance took [expr {[clock seconds] - $start}] s"
global_route -start_incremental

# LEAF TRIM
# Each tree's leaves are measured at the output, and a leaf at least one pad's delay earlier
# than the tree's 90th percentile gets as many pads ahead of it as fit in the gap, in up to
# two rounds. A pad's delay is taken from the round before, 32.6 ps at first. In a first
# build, rounding the gap over a pad delay of 15 ps overshot: the pads added 32.6 ps each.
set trim_report {}
set pad_delay [expr {$::tree_pad_delay * 1e-12}]
update_arrivals
for {set round 0} {$round < 2} {incr round} {
  set padded {}
  foreach port [dict keys $leaf_names] {
    set arrivals [lmap leaf [dict get $leaf_names $port] {pin_arrival $leaf/Y $port}]
    set sorted [lsort -real $arrivals]
    set target [lindex $sorted [expr {int(0.9 * ([llength $sorted] - 1))}]]
    set count 0
    foreach leaf [dict get $leaf_names $port] arrival $arrivals {
      set leaf_pads [expr {int(floor(($target - $arrival) / $pad_delay))}]
      if {$leaf_pads < 1} continue
      for {set k 0} {$k < $leaf_pads} {incr k} {
        add_pad $leaf/A
      }
      lappend padded [list $port $leaf $arrival $leaf_pads]
      incr count $leaf_pads
    }
    lappend trim_report [format "trim round %d: %s leaves %.1f to %.1f ps, 90th percentile %.1f ps, %d pads" $round \
      $port [expr {[lindex $sorted 0] * 1e12}] [expr {[lindex $sorted end] * 1e12}] [expr {$target * 1e12}] $count]
    puts [lindex $trim_report end]
  }
  if {![llength $padded]} break
  update_arrivals
  set gained 0
  set added 0
  foreach entry $padded {
    lassign $entry port leaf before leaf_pads
    set gained [expr {$gained + [pin_arrival $leaf/Y $port] - $before}]
    incr added $leaf_pads
  }
  set pad_delay [expr {max(10e-12, $gained / $added)}]
  lappend trim_report [format "trim round %d: a pad added %.1f ps" $round [expr {$pad_delay * 1e12}]]
  puts [lindex $trim_report end]
}
foreach port [dict keys $leaf_names] {
  set sorted [lsort -real [lmap leaf [dict get $leaf_names $port] {pin_arrival $leaf/Y $port}]]
  lappend trim_report [format "trimmed: %s leaves %.1f to %.1f ps at global route" $port \
    [expr {[lindex $sorted 0] * 1e12}] [expr {[lindex $sorted end] * 1e12}]]
  puts [lindex $trim_report end]
}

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

# Each partition's entry latches are then padded up to its registers (its pin arrival plus its
# insertion), in up to four rounds of pads ahead of the branch's leaf. A pad's delay is taken
# from the round before, 32.6 ps at first.
set entry_tolerance 10e-12
set entry_pad_delay [expr {$::tree_pad_delay * 1e-12}]
set entry_pads 0
proc entry_arrival {pins} {
  return [mean [lmap pin $pins {pin_arrival $pin}]]
}
for {set round 0} {$round < 4} {incr round} {
  set arrivals [trunk_arrivals]
  set padded {}
  foreach bank $banks arrival $arrivals {
    set index [string map {u_bank ""} [$bank getName]]
    set latch [entry_arrival [dict get $entry_latches $index]]
    set gap [expr {$arrival + $insertion - $latch}]
    lappend entry_report [format "entry round %d: %s latches %.1f ps, registers %.1f ps" $round \
      [$bank getName] [expr {$latch * 1e12}] [expr {($arrival + $insertion) * 1e12}]]
    if {$gap <= $entry_tolerance} continue
    set count [expr {max(1, int(floor($gap / $entry_pad_delay)))}]
    for {set k 0} {$k < $count} {incr k} {
      add_pad [dict get $entry_leaves $index]/A
    }
    lappend padded [list $index $latch $count]
    incr entry_pads $count
  }
  puts [join [lrange $entry_report end-7 end] "\n"]
  if {![llength $padded]} break
  update_arrivals
  set gained 0
  set added 0
  foreach entry $padded {
    lassign $entry index before count
    set gained [expr {$gained + [entry_arrival [dict get $entry_latches $index]] - $before}]
    incr added $count
  }
  set entry_pad_delay [expr {max(10e-12, $gained / $added)}]
}
set arrivals [trunk_arrivals]
foreach bank $banks arrival $arrivals {
  set index [string map {u_bank ""} [$bank getName]]
  lappend entry_report [format "entry balanced: %s latches %.1f ps, registers %.1f ps, %d pads in all" \
    [$bank getName] [expr {[entry_arrival [dict get $entry_latches $index]] * 1e12}] \
    [expr {($arrival + $insertion) * 1e12}] $entry_pads]
}
puts [join [lrange $entry_report end-7 end] "\n"]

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

# The trunks, register roots, tree buffers, group buffers, pads and the clock root's muxes are
# fixed from here on, so that repair leaves the balance as it is. The root gates and the gate
# copies stay free, since their enables need repair, and a fixed cell's pins can't be moved to
# a new net. Until top-24 the tree and group buffers were left free, and the next stage's setup
# repair swapped eleven of the core tree's BUFx12f, its root among them, to the faster Vt: the
# east subtree's registers then came 52 to 88 ps earlier than balanced (placement estimates
# of top-22), and sign-off read 100.5 ps of port skew on clk_core, worst at LI.
set fixed {}
foreach inst [$block getInsts] {
  if {[regexp {^(clock_pad|clock_trunk|clock_entry|clock_mux_buffer|clock_port_buffer|clk_(core|link|ahb)_(register_root|tree|group_buffer))} [$inst getName]]} {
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
global_route -end_incremental {*}$::balance_route
estimate_parasitics -global_routing
file mkdir $build/reports
set handle [open $build/reports/cts_clock.rpt w]
puts $handle [join $trunk_report "\n"]
puts $handle [join $tree_report "\n"]
puts $handle [join $trim_report "\n"]
puts $handle [join $entry_report "\n"]
puts $handle "register clock spread at global route:"
report_register_clock_spread $handle
puts $handle "register clock spread on placement estimates:"
time_on_tree placement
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
report_register_clock_spread $handle
close $handle
report_stage_timing $build/reports/cts_tree.rpt
report_clock_skew > $build/reports/cts_tree_skew.rpt

save_stage $build/cts_tree.odb
