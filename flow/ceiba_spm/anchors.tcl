# HELD CELLS
# The cells that placement holds through global placement, sourced by the scan stage for its
# rough placement and by the placement stage. Needs block; leaves the held cells FIRM and lists
# them in anchored.
#
# The scan stage orders its chains by the location of each register in its rough placement.
# Until top-25 that placement held nothing, so registers that the placement stage then holds
# apart (XQ's bus registers at the middle of the spine, LI's entries at the east edge) were
# neighbours in a chain: the scan input of an LI entry at the east edge hung on the output of
# an XQ bus register, and the inverter that drives the bus from it sat at the east edge too,
# so the bus ran from XQ to the east edge and back to u_bank4 (14 stages, -130.0 ps at global
# route, top-25).
# XQ BUS REGISTERS
# Each port's XQ drives one request bus to all eight partitions. Its registers are SDFHx4, the
# strongest scan flop: the repair steps never size a scan flop (SDF* is kept from them), and an
# SDFHx1 took 150 ps to drive its 9.4 fF and gave the next buffer a 157 ps edge, on a path
# 199 ps short at global route (top-18). Each register of it is placed
# at the centre of the partition pins that it drives, the point nearest the farthest of them,
# in the middle of the spine, and is held there through global placement only. The 80 um
# region that held XQ before kept every other cell out of the spine centre and pressed each XQ
# against one of its edges, and both edges overflowed global route (top-15).
proc partition_pins {net depth} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      lappend pins $iterm
    } elseif {$depth > 0 && [$iterm isInputSignal] && [regexp {^(INV|BUF)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pins {*}[partition_pins [$output getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return $pins
}

set north_bottom {}
set south_top {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[$inst getOrient] eq "R0"} {
    lappend north_bottom [[$inst getBBox] yMin]
  } else {
    lappend south_top [[$inst getBBox] yMax]
  }
}
set spine_middle [expr {([tcl::mathfunc::max {*}$south_top] + [tcl::mathfunc::min {*}$north_bottom]) / 2}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Four rows a port, remote below the middle and local above, in the order of the pins.
set anchored {}
set wanted 0
foreach port {remote local} side {-1 1} {
  set registers {}
  foreach inst [$block getInsts] {
    if {![regexp "^u_${port}_xq\\.bus_" [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set pins [partition_pins [$iterm getNet] 1]
      set partitions [lsort -unique [lmap pin $pins {[$pin getInst] getName}]]
      if {[llength $partitions] < 2} continue
      set xs [lmap pin $pins {expr {([[$pin getBBox] xMin] + [[$pin getBBox] xMax]) / 2}}]
      lappend registers [list $inst [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]]
    }
  }
  set index 0
  foreach entry [lsort -real -index 1 $registers] {
    lassign $entry inst x
    if {[regexp {^SDFHx1(_ASAP7_75t_.*)$} [[$inst getMaster] getName] -> threshold]} {
      $inst swapMaster [[ord::get_db] findMaster SDFHx4$threshold]
    }
    set row_y [expr {$spine_middle + $side * (1 + $index % 4) * $row_height}]
    set row_y [expr {$row_y - ($row_y - [[$block getCoreArea] yMin]) % $row_height}]
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box yMin] == $row_y && [$box xMin] <= $x && [$box xMax] >= $x} {
        set left [expr {$x - [[$inst getMaster] getWidth] / 2}]
        set left [expr {[$box xMin] + round(double($left - [$box xMin]) / $site_width) * $site_width}]
        $inst setOrient [$row getOrient]
        $inst setLocation $left $row_y
        $inst setPlacementStatus FIRM
        lappend anchored $inst
        break
      }
    }
    incr index
  }
  puts "XQ bus registers: [llength $registers] of u_${port}_xq"
  incr wanted [llength $registers]
}
if {[llength $anchored] != $wanted} {
  error "[expr {$wanted - [llength $anchored]}] XQ bus registers found no row"
}

# PARTITION RESET REGISTERS
# Each partition's reset register is held in the spine row next to the partition's edge, below
# or above its rst_n pin, so that the core reset crosses the spine once into eight registers and
# each of them reaches its pin within a few micrometres. One register fed all eight pins in
# top-14 and missed by 241.6 ps at global route.
set reset_registers 0
foreach inst [$block getInsts] {
  if {![regexp {^bank_reset_q\\?\[(\d)\\?\]} [$inst getName] -> index]} continue
  set bank [$block findInst u_bank$index]
  set pin_box [[$bank findITerm rst_n] getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set bank_box [$bank getBBox]
  set nearest ""
  set nearest_gap 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] > $x || [$box xMax] < $x} continue
    if {[$bank getOrient] eq "R0"} {
      set gap [expr {[$bank_box yMin] - [$box yMax]}]
    } else {
      set gap [expr {[$box yMin] - [$bank_box yMax]}]
    }
    if {$gap >= 0 && ($nearest eq "" || $gap < $nearest_gap)} {
      set nearest $row
      set nearest_gap $gap
    }
  }
  if {$nearest eq ""} continue
  set box [$nearest getBBox]
  set left [expr {$x - [[$inst getMaster] getWidth] / 2}]
  set left [expr {[$box xMin] + round(double($left - [$box xMin]) / $site_width) * $site_width}]
  $inst setOrient [$nearest getOrient]
  $inst setLocation $left [$box yMin]
  $inst setPlacementStatus FIRM
  lappend anchored $inst
  incr reset_registers
}
if {$reset_registers != 8} {
  error "$reset_registers of 8 partition reset registers found a row beside their partition"
}

# ROOT GATE ENABLE REGISTERS
# The root gates' enable registers sit at the middle of the spine, the point nearest both LI's
# and the remote port's decode and every gate at the far end of its trunk. Left free, each
# would be pulled towards its gate, and the decode from the far port would cross the whole die
# in one cycle.
set enable_registers 0
set die_middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
foreach inst [$block getInsts] {
  if {![regexp {^u_clock_root\.(gate_enable|bus_seen)\\?\[(\d)\\?\]} [$inst getName] -> kind index]} continue
  set side [expr {$kind eq "gate_enable" ? 1 : -1}]
  set row_y [expr {$spine_middle + $side * 5 * $row_height}]
  set row_y [expr {$row_y - ($row_y - [[$block getCoreArea] yMin]) % $row_height}]
  set x [expr {$die_middle + ($index - 4) * 4 * $site_width * 10}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $row_y && [$box xMin] <= $x && [$box xMax] >= $x} {
      set left [expr {[$box xMin] + round(double($x - [$box xMin]) / $site_width) * $site_width}]
      $inst setOrient [$row getOrient]
      $inst setLocation $left $row_y
      $inst setPlacementStatus FIRM
      lappend anchored $inst
      incr enable_registers
      break
    }
  }
}
if {$enable_registers != 16} {
  error "$enable_registers of 16 root gate enable registers found a row at the middle of the spine"
}

# LOCAL PORT REGISTERS
# LI's entries and write pointer, all of LO, and the last gate ahead of each local output's
# buffer are placed in the spine's rows at the east edge, level with the local port pins that
# they connect to, a third filled and 12 um from the core edge, so that the port buffers and
# the pin wires keep room beside the pins. Packed against the edge, they left an input buffer
# no site (DPL-0036), and half filled from 6 um they left the global route 559 overflowing
# edges on M6 and M7 within 25 um of the east edge (top-24).
# Left free, LI's entries sat at XQ, up to 390 um from their pins, and LO's count beside XR, so
# the port inputs crossed half the die within their budget (-130.4 ps from local_rsp_ready,
# top-23). LI's count, read pointers, valid and ready stay free: they take XQ's ready, which
# depends on LI's head, and held at the east edge they closed that loop across the spine and
# back (-12.6 ps into LI's valid at placement, top-24). The gate that masks local_req_ready
# with the reset and the hold was pulled towards their sources (-135.8 ps at placement).
proc local_pin_ys {inst depth} {
  set ys {}
  set frontier {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    if {[[$iterm getMTerm] getName] in {CLK SE SI GCLK}} continue
    lappend frontier [$iterm getNet]
  }
  set seen {}
  for {set level 0} {$level <= $depth && [llength $frontier]} {incr level} {
    set next {}
    foreach net $frontier {
      if {[dict exists $seen [$net getName]] || [$net getSigType] ne "SIGNAL"} continue
      dict set seen [$net getName] 1
      foreach bterm [$net getBTerms] {
        if {[string match local_* [$bterm getName]]} {
          set box [$bterm getBBox]
          lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
      }
      if {[llength [$net getITerms]] > 16} continue
      foreach iterm [$net getITerms] {
        set other [$iterm getInst]
        set master [$other getMaster]
        if {$other eq $inst || [$master isBlock] || [regexp {^(SDF|DFF|ICG|DLL|DHL)} [$master getName]]} continue
        foreach pin [$other getITerms] {
          if {[$pin getNet] ne "NULL" && [[$pin getMTerm] getSigType] eq "SIGNAL"} {
            lappend next [$pin getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return $ys
}

set local_ys {}
foreach bterm [$block getBTerms] {
  if {[string match local_* [$bterm getName]]} {
    set box [$bterm getBBox]
    lappend local_ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}
set local_middle [lindex [lsort -integer $local_ys] [expr {[llength $local_ys] / 2}]]
set east_edge [[$block getCoreArea] xMax]
set strip_west [expr {$east_edge - round(60.0 * [$block getDefUnits])}]
set spine_low [tcl::mathfunc::max {*}$south_top]
set spine_high [tcl::mathfunc::min {*}$north_bottom]
set east_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] == $east_edge && [$box yMin] >= $spine_low && [$box yMax] <= $spine_high} {
    lappend east_rows [list [$box yMin] $row]
    set cursor([$box yMin]) [expr {$east_edge - round(12.0 * [$block getDefUnits])}]
  }
}
set east_rows [lsort -integer -index 0 $east_rows]

# The output gates go first, nearest the edge.
set local_cells {}
foreach bterm [$block getBTerms] {
  if {![string match local_* [$bterm getName]] || [$bterm getIoType] ne "OUTPUT"} continue
  set box [$bterm getBBox]
  foreach iterm [[$bterm getNet] getITerms] {
    if {![$iterm isOutputSignal]} continue
    foreach input [[$iterm getInst] getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
      foreach source [[$input getNet] getITerms] {
        set driver [$source getInst]
        set master [$driver getMaster]
        if {[$source isOutputSignal] && ![$master isBlock] && ![regexp {^(SDF|DFF|ICG)} [$master getName]]} {
          lappend local_cells [list $driver [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
      }
    }
  }
}

# Each copy of LI's write-data select is held level with the write-data pins of its quarter,
# beside the entry registers and the mux that it drives. Left free, two of the four copies sat
# at XQ, 330 um from their mux, and their quarters missed by up to 141.4 ps at global route,
# against +16.2 ps into the two copies that the placer put at the edge and +89.4 ps out of
# their quarter (top-25).
set select_copies 0
foreach inst [$block getInsts] {
  if {![regexp {^u_local_port\.in_select\\?\[(\d+)\\?\]} [$inst getName] -> copy]} continue
  set ys {}
  for {set bit [expr {64 * $copy}]} {$bit < 64 * ($copy + 1)} {incr bit} {
    set box [[$block findBTerm "local_req_wdata\[$bit\]"] getBBox]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  lappend local_cells [list $inst [expr {round([tcl::mathop::+ 0.0 {*}$ys] / [llength $ys])}]]
  incr select_copies
}
if {$select_copies != 4} {
  error "$select_copies of 4 copies of LI's write-data select found"
}

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match u_local_port.* $name]} continue
  if {[regexp {^u_local_port\.(in_count|in_read_ptr|in_select|in_ready|req_valid)} $name]} continue
  if {![regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]]} continue
  set ys [local_pin_ys $inst 3]
  lappend local_cells [list $inst [expr {[llength $ys] ? round([tcl::mathop::+ 0.0 {*}$ys] / [llength $ys]) : $local_middle}]]
}
set local_registers 0
set seen_cells {}
foreach entry $local_cells {
  lassign $entry inst y
  if {[dict exists $seen_cells [$inst getName]]} continue
  dict set seen_cells [$inst getName] 1
  set master [$inst getMaster]
  set width [expr {3 * [$master getWidth]}]
  set nearest 0
  foreach row_entry $east_rows {
    if {[lindex $row_entry 0] > $y} break
    incr nearest
  }
  set placed 0
  for {set step 0} {$step < 2 * [llength $east_rows] && !$placed} {incr step} {
    set index [expr {$step % 2 ? $nearest + ($step + 1) / 2 : $nearest - $step / 2 - 1}]
    if {$index < 0 || $index >= [llength $east_rows]} continue
    lassign [lindex $east_rows $index] row_y row
    set left [expr {$cursor($row_y) - $width}]
    if {$left < $strip_west} continue
    set left [expr {$left - ($left - [[$row getBBox] xMin]) % $site_width}]
    $inst setOrient [$row getOrient]
    $inst setLocation $left $row_y
    $inst setPlacementStatus FIRM
    lappend anchored $inst
    set cursor($row_y) $left
    set placed 1
  }
  if {!$placed} {
    error "no room in the east strip for [$inst getName]"
  }
  incr local_registers
}
puts "local port cells at the east edge: $local_registers"
if {$local_registers < 1000} {
  error "only $local_registers local port registers and gates found"
}
