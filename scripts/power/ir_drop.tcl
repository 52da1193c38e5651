source [file join [file dirname [info script]] session.tcl]

set level $::env(LEVEL)
set workload $::env(WORKLOAD)
set database [level_database $level]
read_slow_libraries $level
read_db $database
set parasitics [load_parasitics $database]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set supply 0.63
set scale 1.25

# SUPPLY PINS
# An instance whose supply pin is on no net draws nothing in the analysis and draws no warning
# either, so every such pin stops the check.
set open_pins {}
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
      lappend open_pins "[$inst getName]/[[$term getMTerm] getName]"
    }
  }
}
if {[llength $open_pins]} {
  error "[llength $open_pins] supply pins on no net, first [lindex $open_pins 0]"
}

# ACTIVITY
# Functional: the busy window of the workload, as dumped from the netlist. No clock is defined,
# so that the dumped activity of the gated clocks stands.
# Shift: every pin on a clock net toggles at 100 MHz (the four phases change the mean power
# of none), and every other connected pin once a cycle, since every flop toggles under the
# alternating pattern. The SRAM outputs are still, the SRAMs being disabled. OpenSTA's own
# propagation is not used here, because through the ECC trees it gave nets several toggles
# a cycle, which a zero-delay shift cannot have.
proc clock_network_pins {ports} {
  set block [ord::get_db_block]
  set pins {}
  set nets {}
  foreach port $ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
      error "no clock port $port"
    }
    lappend nets [$bterm getNet]
  }
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set inst [$term getInst]
      set master [$inst getMaster]
      lappend pins "[$inst getName]/[[$term getMTerm] getName]"
      if {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pins "[$inst getName]/[[$output getMTerm] getName]"
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $pins
}

proc set_pin_density {name per_ns duty} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    error "no pin $name"
  }
  sta::set_power_pin_activity $pin [expr {$per_ns * 1e9}] $duty
}

if {$workload eq "functional"} {
  set activity "[apply_activity $::env(ACTIVITY)] pins from $::env(ACTIVITY)"
} else {
  set clock_ports {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^(clk|scan_clk\d)$} [$bterm getName]]} {
      lappend clock_ports [$bterm getName]
    }
  }
  set clock_pins [clock_network_pins $clock_ports]
  set on_clock {}
  foreach name $clock_pins {
    set_pin_density $name 0.2 0.5
    dict set on_clock $name 1
  }
  set data_pins 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set sram [expr {[$master isBlock] && [$master getName] ne "spm_bank"}]
    foreach term [$inst getITerms] {
      set name "[$inst getName]/[[$term getMTerm] getName]"
      if {[$term getNet] eq "NULL" || [[$term getMTerm] getSigType] ni {SIGNAL CLOCK} || [dict exists $on_clock $name]} {
        continue
      }
      set_pin_density $name [expr {$sram && [$term isOutputSignal] ? 0.0 : 0.1}] 0.5
      incr data_pins
    }
  }
  set activity "shift pattern: [llength $clock_pins] clock pins at 0.2/ns, $data_pins other pins at 0.1/ns"
}

# INSTANCE POWER
# Every instance is given 1.25 times its power: standard cells from OpenSTA, SRAMs at the
# workload's figure, and partitions (at the top) at their copy's standard-cell power plus
# their five SRAMs.
set sram_mw [dict create {*}$::env(SRAM_MW)]
set copy_w {}
if {$level eq "ceiba_spm"} {
  set handle [open $::env(COPY_POWER)]
  foreach line [split [string trim [read $handle]] "\n"] {
    dict set copy_w {*}$line
  }
  close $handle
}

set cells_w 0.0
set macros_w 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  if {[dict exists $sram_mw $name]} {
    set power [expr {[dict get $sram_mw $name] * 1e-3}]
    set macros_w [expr {$macros_w + $power}]
  } elseif {$name eq "spm_bank"} {
    if {![dict exists $copy_w [$inst getName]]} {
      error "no power given for partition [$inst getName]"
    }
    set power [expr {[dict get $copy_w [$inst getName]] + 4 * [dict get $sram_mw fakeram_256x64] * 1e-3
                     + [dict get $sram_mw fakeram7_256x32] * 1e-3}]
    set macros_w [expr {$macros_w + $power}]
  } elseif {[$master isBlock]} {
    error "no power figure for macro [$inst getName] ($name)"
  } else {
    set power [lindex [sta::instance_power [sta::find_instance [$inst getName]] [sta::cmd_scene]] 3]
    set cells_w [expr {$cells_w + $power}]
  }
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$scale * $power}]
}

# SOURCES
# The top is fed at its bumps, each as several points on the M9 straps under its pad. The
# partition alone is fed on its M6 supply pins, every 10.8 um (the pitch of the top's M7 straps
# of one net), where the top's M7 straps land on them.
proc write_sources {file net voltage} {
  global block dbu level
  set handle [open $file w]
  set count 0
  if {$level eq "ceiba_spm"} {
    set text [read [set toml [open $::env(BUMPS)]]]
    close $toml
    if {![regexp "sources\\.$net = \\\[(.*?)\\n\\\]" $text -> body]} {
      error "$::env(BUMPS) has no sources.$net"
    }
    foreach {-> layer x y} [regexp -all -inline {\["(\w+)", ([\d.]+), ([\d.]+)\]} $body] {
      if {$layer ne "M9"} {
        error "$::env(BUMPS): source on $layer, not M9"
      }
      puts $handle "$x,$y,1.0,$voltage"
      incr count
    }
  } else {
    foreach pin [[$block findBTerm $net] getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M6"} {
          continue
        }
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        for {set x [expr {[$box xMin] / double($dbu) + 0.5}]} {$x < [$box xMax] / double($dbu)} {set x [expr {$x + 10.8}]} {
          puts $handle [format "%.3f,%.3f,0.5,%s" $x $y $voltage]
          incr count
        }
      }
    }
  }
  close $handle
  if {$count == 0} {
    error "no $net sources"
  }
  return $count
}

# DROP PER RAIL
# The platform gives M8 and M9 no resistance, which stops the analysis (PSM-0021). The values
# are the ones that the sign-off tool's notes on ASAP7 give for them.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set results {}
set stem [file rootname $::env(RESULT)]
foreach {net voltage} [list VDD $supply VSS 0.0] {
  set sources [write_sources ${stem}_$net.src $net $voltage]
  file delete ${stem}_$net.volts
  utl::redirectStringBegin
  set failed [catch {analyze_power_grid -net $net -vsrc ${stem}_$net.src -voltage_file ${stem}_$net.volts} message]
  set text [utl::redirectStringEnd]
  puts -nonewline $text
  if {$failed} {
    error "analyze_power_grid on $net: $message"
  }
  if {![regexp {Worstcase IR drop: *([-+.\deE]+) V} $text -> drop]
      || ![regexp {Total power *: *([-+.\deE]+) W} $text -> total]} {
    error "no IR report for $net"
  }
  set volts [file normalize ${stem}_$net.volts]
  lappend results "\"$net\": {\"drop_v\": $drop, \"sources\": $sources, \"total_w\": $total, \"voltage_file\": \"$volts\"}"
}

# OUTLINES
# The die and the macros (partitions at the top) frame the drop map.
proc box_um {box} {
  global dbu
  return [format {[%.3f, %.3f, %.3f, %.3f]} [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
            [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend blocks [box_um [$inst getBBox]]
  }
}

set handle [open $::env(RESULT) w]
puts $handle "{\"level\": \"$level\", \"workload\": \"$workload\", \"database\": \"$database\","
puts $handle " \"stage\": \"[stage_name $database]\", \"parasitics\": \"$parasitics\", \"activity\": \"$activity\","
puts $handle " \"scale\": $scale, \"cells_w\": $cells_w, \"macros_w\": $macros_w, \"supply_v\": $supply,"
puts $handle " \"die_um\": [box_um [$block getDieArea]], \"blocks_um\": \[[join $blocks {, }]\],"
puts $handle " \"rails\": {[join $results {, }]}}"
close $handle
