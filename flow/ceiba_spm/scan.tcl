set build [expr {[info exists ::env(TOP_BUILD)] ? $::env(TOP_BUILD) : "build/ceiba_spm"}]
read_db $build/pdn.odb

source flow/common/scan.tcl

set db [ord::get_db]
set block [ord::get_db_block]

# SCAN FLOPS
# The kit has a scan twin of DFFHQN only, so any other register stops here.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DH|DL|SDF)} $master] && ![regexp {^DFFHQNx\d_} $master]} {
    error "[$inst getName] is a $master, which has no scan twin"
  }
}
set scan_enable [[$block findBTerm scan_en] getNet]
set flops [scan_swap_flops $block $scan_enable]
puts "scan: [llength $flops] registers converted"

# PARTITION CHAINS
# Every partition scan pin must reach a port of its own.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![string match {scan_*} [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || ![llength [$net getBTerms]]} {
      error "[$inst getName]/[[$iterm getMTerm] getName] reaches no scan port"
    }
  }
}

# CLOCK DOMAINS
# A register's domain is the functional clock port found behind its clock
# pin, through buffers, inverters, clock gates and the clock root's muxes.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc clock_port_of {net depth} {
  global clock_port_memo
  set key [$net getName]
  if {[info exists clock_port_memo($key)]} { return $clock_port_memo($key) }
  set port ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] in {clk_core clk_link clk_ahb}} { set port [$bterm getName] }
  }
  set driver [driver_of $net]
  if {$port eq "" && $driver ne "" && $depth < 8} {
    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs $iterm }
    }
    # Past a clock gate only its clock input leads to the root.
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set inputs [list [$inst findITerm CLK]]
    }
    foreach iterm $inputs {
      set port [clock_port_of [$iterm getNet] [expr {$depth + 1}]]
      if {$port ne ""} break
    }
  }
  set clock_port_memo($key) $port
  return $port
}

set domain_flops [dict create clk_core {} clk_link {} clk_ahb {}]
foreach inst $flops {
  set port [clock_port_of [[$inst findITerm CLK] getNet] 0]
  if {$port eq ""} { error "no functional clock reaches [$inst getName]" }
  dict lappend domain_flops $port $inst
}
dict for {port members} $domain_flops { puts "scan: $port [llength $members] registers" }

# SYNCHRONIZER PAIRS
# A synchronizer's first stage may feed its second stage and nothing else,
# so the chain enters the second stage straight from the first. The second
# stage is the register whose D input the first stage drives, directly or
# through one inverter or buffer.
proc d_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
      lappend found $inst
    } elseif {[regexp {^(INV|BUF)} $master]} {
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
          foreach next [[$pin getNet] getITerms] {
            if {[$next isInputSignal] && [string match SDFH* [[[$next getInst] getMaster] getName]] && [[$next getMTerm] getName] eq "D"} {
              lappend found [$next getInst]
            }
          }
        }
      }
    }
  }
  return $found
}

set second_stage [dict create]
foreach inst $flops {
  if {![string match {*stage1*} [$inst getName]]} continue
  set loads [d_loads [[$inst findITerm QN] getNet]]
  if {[llength $loads] != 1} { error "[$inst getName] drives [llength $loads] registers, not one second stage" }
  dict set second_stage $inst [lindex $loads 0]
}
set second_stages [dict values $second_stage]
puts "scan: [dict size $second_stage] synchronizer pairs"

# ROUGH PLACEMENT
# The chains are ordered by location, so the cells get a first placement
# here, with the cells that the placement stage holds held where it holds
# them, so that registers held apart there are not neighbours in a chain.
# The placement stage starts again from scratch.
source flow/ceiba_spm/anchors.tcl
global_placement -density 0.6 -overflow 0.3
foreach inst $anchored {
  $inst setPlacementStatus PLACED
}

proc by_location {insts} {
  global second_stage second_stages
  set keyed {}
  foreach inst $insts {
    if {$inst in $second_stages} continue
    lassign [$inst getLocation] x y
    set column [expr {$x / (20 * [[ord::get_db_block] getDbUnitsPerMicron])}]
    set rank [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $rank $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    set inst [lindex $item 2]
    lappend ordered $inst
    if {[dict exists $second_stage $inst]} { lappend ordered [dict get $second_stage $inst] }
  }
  return $ordered
}

# A slice of an ordered list takes one register more rather than end on a
# synchronizer's first stage.
proc take {order first count} {
  global second_stage
  set slice [lrange $order $first [expr {$first + $count - 1}]]
  if {[llength $slice] && [dict exists $second_stage [lindex $slice end]]} {
    set slice [lrange $order $first [expr {$first + $count}]]
  }
  return $slice
}

# TOP CHAIN PORTS
# The RTL wires the partition chains to their ports. The top chains are the
# scan_out ports that no partition drives.
proc port_index {name} {
  regexp {\[(\d+)\]$} $name -> index
  return $index
}

set top_ports {}
foreach bterm [$block getBTerms] {
  if {![string match {scan_out*} [$bterm getName]]} continue
  set from_bank 0
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock]} { set from_bank 1 }
    }
  }
  if {!$from_bank} { lappend top_ports [port_index [$bterm getName]] }
}
set top_ports [lsort -integer $top_ports]
set top_chains [llength $top_ports]

# CHAIN ASSIGNMENT
# Link and AHB registers sit inside chains that begin and end on core
# registers, so every chain end is timed against clk_core in the functional
# mode.
set core_order [by_location [dict get $domain_flops clk_core]]
set other_order [concat [by_location [dict get $domain_flops clk_link]] [by_location [dict get $domain_flops clk_ahb]]]
set total [llength $flops]
set chains {}
set core_next 0
set other_next 0
for {set chain 0} {$chain < $top_chains} {incr chain} {
  set length [expr {($total - $core_next - $other_next) / ($top_chains - $chain)}]
  set others [take $other_order $other_next [expr {$length - 3}]]
  incr other_next [llength $others]
  set cores [take $core_order $core_next [expr {$length - [llength $others]}]]
  if {$chain == $top_chains - 1} { set cores [lrange $core_order $core_next end] }
  incr core_next [llength $cores]
  if {[llength $others]} {
    set head [expr {[dict exists $second_stage [lindex $cores 0]] ? 1 : 0}]
    set members [concat [lrange $cores 0 $head] $others [lrange $cores [expr {$head + 1}] end]]
  } else {
    set members $cores
  }
  lappend chains $members
}
if {$core_next != [llength $core_order] || $other_next != [llength $other_order]} {
  error "chain assignment left registers out"
}

# STITCHING
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# A port that the RTL tied low loses its tie once nothing else uses it.
proc drive_port {name net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set old [$bterm getNet]
  if {$old eq $net} { return }
  if {$old ne "NULL"} {
    $bterm disconnect
    if {[llength [$old getITerms]] <= 1 && ![llength [$old getBTerms]]} {
      scan_release_net $block $old
    }
  }
  $bterm connect $net
}

proc attach {iterm net} {
  set old [$iterm getNet]
  if {$old eq $net} { return }
  if {$old ne "NULL"} { $iterm disconnect }
  $iterm connect $net
}

# A lockup latch opens on the low phase of the launching register's clock,
# which gives the receiving tree half a scan period of hold margin.
set latch_master [$db findMaster DLLx1_ASAP7_75t_R]
set domain_of [dict create]
dict for {port members} $domain_flops {
  foreach inst $members { dict set domain_of $inst $port }
}
set report [open $build/scan_chains.txt w]
puts $report "chain port length lockups first last"
set lockups 0
for {set chain 0} {$chain < $top_chains} {incr chain} {
  set index [lindex $top_ports $chain]
  set members [lindex $chains $chain]
  set previous [port_net "scan_in\[$index\]"]
  set previous_inst ""
  set chain_lockups 0
  foreach inst $members {
    if {$previous_inst ne "" && [dict get $domain_of $previous_inst] ne [dict get $domain_of $inst]} {
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_${chain}_$chain_lockups"]
      attach [$latch findITerm CLK] [[$previous_inst findITerm CLK] getNet]
      attach [$latch findITerm D] $previous
      set previous [odb::dbNet_create $block "scan_lockup_${chain}_${chain_lockups}_q"]
      [$latch findITerm Q] connect $previous
      incr chain_lockups
    }
    attach [$inst findITerm SI] $previous
    set previous [scan_output_net $block $inst]
    set previous_inst $inst
  }
  drive_port "scan_out\[$index\]" $previous
  incr lockups $chain_lockups
  puts $report "$chain $index [llength $members] $chain_lockups [[lindex $members 0] getName] [[lindex $members end] getName]"
}
puts "scan: $top_chains top chains of [expr {$total / $top_chains}] to [expr {($total + $top_chains - 1) / $top_chains}] registers, $lockups lockup latches"

# PARTITION ENTRY LATCHES
# Each partition scan input gets a lockup latch on the partition's clock pin net. It holds the
# bit for half a scan period past the rising edge, which the partition's first flop, clocked
# later through its own tree, needs for hold, and it gives the port a register of its phase.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend banks $inst }
}
set banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $banks]

puts $report ""
puts $report "partition chain port entry"
set entries 0
foreach bank $banks {
  set bank_index [string map {u_bank ""} [$bank getName]]
  set bank_clock [[$bank findITerm clk] getNet]
  foreach iterm [$bank getITerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [[$iterm getMTerm] getName] -> chain]} continue
    set port_net [$iterm getNet]
    set name scan_entry_${bank_index}_$chain
    set latch [odb::dbInst_create $block $latch_master $name]
    [$latch findITerm CLK] connect $bank_clock
    [$latch findITerm D] connect $port_net
    $iterm disconnect
    set entry_net [odb::dbNet_create $block ${name}_q]
    [$latch findITerm Q] connect $entry_net
    $iterm connect $entry_net
    puts $report "[$bank getName] $chain [[lindex [$port_net getBTerms] 0] getName] $name"
    incr entries
  }
}

# Every partition scan input must now be driven by a latch on its own partition's clock.
foreach bank $banks {
  set bank_clock [[$bank findITerm clk] getNet]
  foreach iterm [$bank getITerms] {
    if {![string match {scan_in*} [[$iterm getMTerm] getName]]} continue
    set driver [driver_of [$iterm getNet]]
    if {$driver eq "" || [[[$driver getInst] getMaster] getName] ne [$latch_master getName] ||
        [[[$driver getInst] findITerm CLK] getNet] ne $bank_clock} {
      error "[$bank getName]/[[$iterm getMTerm] getName] has no entry latch on [$bank_clock getName]"
    }
  }
}

close $report
global_connect
puts "scan: $entries partition entry latches on [llength $banks] partitions"

write_db $build/scan.odb
