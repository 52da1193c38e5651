source [file join [file dirname [info script]] .. common session.tcl]
source [file join [file dirname [info script]] .. common timing.tcl]
open_stage $::env(STAGE_INPUT) $::env(FLOW_SDC)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um. The tree is routed on M4 to M6 and mostly
# on M5, which has 19 ohm/um.
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# SRAM CLOCK PINS
# The tree builder gives macros a tree of their own, which clocks them well ahead of the
# registers and costs hold buffers on every SRAM input. The SRAMs are taken off the clock here
# and hung on the register tree once it is built.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend srams $inst
    $pin disconnect
  }
}

# GATE GROUPS
# Enables that come from the ports reach their clock gates late in the cycle, and a gate that
# feeds a queue entry through a tree of its own is clocked about 220 ps before its registers.
# So every gate is copied once for every 16 registers or so, by halving its registers along the
# longer side of their box, and each copy drives its group directly from beside it. The
# ungated registers get a buffer for each group in the same way, so that every register sits
# one cell below the tree that is built on clk alone.
set group_size 16

proc split_group {pins size} {
  if {[llength $pins] <= $size} {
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

# Give each group but the first a copy of the driver, with the same inputs, and place every
# driver at the centre of its group.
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

set gate_master [[ord::get_db] findMaster ICGx3_ASAP7_75t_R]
set gates {}
foreach inst [$block getInsts] {
  if {[regexp {^ICGx} [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set copies 0
foreach gate $gates {
  $gate swapMaster $gate_master
  incr copies [split_driver $block $gate {CLK ENA SE} GCLK $group_size]
}

set clock_net [[$block findBTerm clk] getNet]
set ungated {}
foreach pin [$clock_net getITerms] {
  if {[regexp {^SDFH} [[[$pin getInst] getMaster] getName]]} {
    lappend ungated $pin
  }
}
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set group_buffer [odb::dbInst_create $block $buffer_master clk_group_buffer]
set group_net [odb::dbNet_create $block clk_group]
[$group_buffer findITerm A] connect $clock_net
[$group_buffer findITerm Y] connect $group_net
foreach pin $ungated {
  $pin disconnect
  $pin connect $group_net
}
set buffers [expr {1 + [split_driver $block $group_buffer A Y $group_size]}]
puts "clock gates [llength $gates], copies added $copies, group buffers $buffers"
global_connect
detailed_placement

# TREE
# Only clk gets a tree. The group nets are driven by their gate or buffer alone.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R -buf_list {BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
  -sink_clustering_enable -repair_clock_nets -clk_nets [$clock_net getName]

# SRAMS ON THE TREE
# Each SRAM gets a buffer of its own, driven from the tree one level above the group buffer
# nearest its clock pin. The buffer and the SRAM's 25 fF clock pin take about as long as the
# level that is skipped and the group buffer together, and the SRAM ends up clocked a little
# ahead of its registers, which eases the 50 ps hold time on its inputs. Its input paths have
# over 300 ps of setup slack to give.
proc driver_of {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getInst]
    }
  }
  return NULL
}

set group_buffers {}
foreach inst [$block getInsts] {
  if {[regexp {^clk_group_buffer(_copy\d+)?$} [$inst getName]]} {
    lappend group_buffers $inst
  }
}

foreach sram $srams {
  set box [[$sram findITerm clk] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  set best 0
  foreach candidate $group_buffers {
    lassign [$candidate getLocation] candidate_x candidate_y
    set distance [expr {abs($candidate_x - $x) + abs($candidate_y - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $candidate
      set best $distance
    }
  }
  set leaf [[$nearest findITerm A] getNet]
  set parent [[[driver_of $leaf] findITerm A] getNet]
  [$sram findITerm clk] connect $parent
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -net [$parent getName] \
    -load_pins [get_pins [$sram getName]/clk] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name [string map {/ _} [$sram getName]]_clock_buffer \
    -net_name [string map {/ _} [$sram getName]]_clock
}
detailed_placement

# ELECTRICAL REPAIR
# The gate copies share their enable nets, which need buffering now.
estimate_parasitics -placement
repair_design
detailed_placement

# PORT BUDGETS ON THE TREE
estimate_parasitics -placement
set ::clock_tree_built 1
foreach sdc $::env(FLOW_SDC) {
  read_checked_sdc $sdc
}
report_stage_timing $::env(REPORT_DIR)/cts_tree.rpt
report_clock_skew > $::env(REPORT_DIR)/cts_tree_skew.rpt

save_stage $::env(STAGE_OUTPUT)
