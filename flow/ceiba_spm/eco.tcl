source flow/ceiba_spm/stage.tcl

# SETTINGS
# Setup repair is bounded as in the tree stage, since the response round trip and the register
# bridge miss for reasons in the RTL and unbounded repair does not end on them. Legalization
# searches as far as in the earlier stages, for the wire buffers beside the partitions. The
# incremental global route gets the ten congestion iterations of the global route stage and
# leaves what overflows to the detailed router: with the stock 50 it had not ended after 18
# minutes on 6,888 changed nets.
set eco_step $::env(ECO_STEP)
set eco_input $build/routed.odb
set eco_output $build/eco.tmp.odb
set eco_reports $build/reports
set eco_sdc $top_sdc
set eco_rules $platform/rcx_patterns.rules
set eco_electrical_margin 10
set eco_setup_margin 10
set eco_setup_options {-repair_tns 100 -max_passes 3 -max_iterations 20}
set eco_hold_margin 5
set eco_displacement {150 60}
set eco_clock_slew 80
set eco_route_options {-allow_congestion -congestion_iterations 10}
set eco_route_iterations 12

open_top [expr {$eco_step eq "after" ? $eco_output : $eco_input}]
set_routing_layers -signal M2-M7 -clock M4-M7

# LONG CLOCK WIRES
# The tree builder piles the last level of the core register tree into the channel beside
# u_bank1's column, at x = 335 to 340 um, and each of those buffers drives its leaf buffers
# over up to 140 um of plain wire. Routed, those wires take up to 103 ps at SS and 160 ps of
# the leaf's delay at FF, so the leaves that end them are clocked up to 200 ps after the
# others and after the partitions (top-19). Each tree net gets a BUFx12f at the centre of its
# loads that lie more than 50 um from its driver, which then drives those loads.
proc far_loads {net limit} {
  set driver NULL
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "NULL"} {
    return {}
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set far {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $limit} {
      lappend far $iterm
    }
  }
  return $far
}

if {$eco_step eq "repair"} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  remove_fillers
  set repeaters 0
  set cut_nets {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    set far [far_loads $net [expr {50 * $dbu}]]
    if {![llength $far]} continue
    set sum_x 0
    set sum_y 0
    foreach iterm $far {
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {double($sum_x) / [llength $far] / $dbu}]
    set y [expr {double($sum_y) / [llength $far] / $dbu}]
    # Far loads on both sides of their driver, as at the tree's upper levels, gain nothing.
    lassign [[$inst findITerm Y] getAvgXY] found driver_x driver_y
    if {abs($x - double($driver_x) / $dbu) + abs($y - double($driver_y) / $dbu) < 40} continue
    lappend cut_nets [$net getName]
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -net [$net getName] \
      -load_pins [lmap iterm $far {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}] \
      -location [list $x $y] -buffer_name eco_clock_repeater$repeaters -net_name eco_clock_repeater_net$repeaters
    incr repeaters
  }
  puts "eco: $repeaters clock repeaters on long tree wires"

  # The repeaters are legalized with every other cell held, and the nets they cut lose their
  # wires, so that the ECO's router takes them up with the new nets.
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match eco_clock_repeater* [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement -max_displacement $eco_displacement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  foreach name $cut_nets {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# HOLD REPAIR LIMIT
# The routed top of top-19 misses hold by up to 120 ps at FF on thousands of endpoints, and
# hold repair stopped with RSZ-0060 after 15,274 buffers, which ended the stage. Here repair
# keeps what it inserted when it reaches the limit, and the misses stay for sign-off to judge.
rename repair_timing eco_repair_timing
proc repair_timing {args} {
  if {[catch {eco_repair_timing {*}$args} message]} {
    if {![string match *RSZ-0060* $message]} {
      error $message
    }
    puts "eco: repair stopped at the buffer limit (RSZ-0060), its changes are kept"
  }
}

source flow/common/eco.tcl
